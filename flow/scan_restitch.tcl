# ==============================================================================
# scan_restitch.tcl : scan chains stitched again on the clock tree's leaves
# ==============================================================================

# The chains are first stitched by location after global placement, before
# the tree exists, so most neighbours hang on different leaves. Under the
# derates the timer credits back only the shared part of two clock paths,
# and a neighbour pair on two leaves then needs hold buffers that a pair on
# one leaf does not. Once the tree is built, restitch_scan_chains takes
# every scan flip-flop out of its chain and stitches the chains again:
#
#   - the flip-flops are grouped by the leaf net on their clock pin;
#   - the groups are dealt, by the x of their centre, into sixteen columns
#     of equal flip-flop count; each column is walked down its west half and
#     back up its east half, so its two ends lie at the north edge, near the
#     scan pins;
#   - inside a group the flip-flops follow one another nearest first, from
#     the end of the group before;
#   - the walk is cut into sixteen chains of equal length (within one), so
#     a chain crosses from one leaf to another only where the walk moves to
#     the next group.
#
# Each chain keeps its scan_in and scan_out ports. Buffers that fed only an
# old scan connection are removed. The procedure writes the chain lengths
# (the record that the scan shift simulation reads) and the order with each
# flip-flop's leaf.

proc scan_restitch_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net: input ITerms and BTerms
proc scan_restitch_load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc scan_restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Order of one group's flip-flops, from the point (x, y) to the point
# (end_x, end_y) near the next group: nearest first, then improved by
# reversing stretches (2-opt) while that shortens the path. With an empty
# end the path ends where it will.
proc scan_restitch_distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc scan_restitch_walk_group {cells x y end_x end_y} {
    set order {}
    set px $x
    set py $y
    while {[llength $cells] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach cell $cells {
            set distance [expr {abs([lindex $cell 1] - $px) + abs([lindex $cell 2] - $py)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set cell [lindex $cells $best]
        set cells [lreplace $cells $best $best]
        lappend order $cell
        set px [lindex $cell 1]
        set py [lindex $cell 2]
    }

    # Path: the start point, the flip-flops, and the end point if any
    set path [concat [list [list start $x $y]] $order]
    set free_end [expr {$end_x eq ""}]
    if {!$free_end} { lappend path [list end $end_x $end_y] }
    set n [llength $order]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $n} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $n} {incr j} {
                set before [scan_restitch_distance [lindex $path [expr {$i - 1}]] [lindex $path $i]]
                set after  [scan_restitch_distance [lindex $path [expr {$i - 1}]] [lindex $path $j]]
                if {!$free_end || $j < $n} {
                    set k [expr {$j + 1}]
                    set before [expr {$before + [scan_restitch_distance [lindex $path $j] [lindex $path $k]]}]
                    set after  [expr {$after + [scan_restitch_distance [lindex $path $i] [lindex $path $k]]}]
                }
                if {$after < $before} {
                    set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
                    set improved 1
                }
            }
        }
    }
    return [lrange $path 1 $n]
}

proc restitch_scan_chains {block chain_count record_file order_file hop_um hop_buffer port_buffer_name} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set north [$core yMax]

    # --------------------------------------------------------------------------
    # Chain ends
    # --------------------------------------------------------------------------

    # Each chain starts on the net behind its scan_in port buffer. Its
    # scan_out port gets a net and a port buffer of its own, since the old
    # port net may also carry the functional loads of the old last
    # flip-flop, which stay with their driver. In the derivative the
    # buffer may have been sized to a hold buffer; the released revisions
    # keep their own rule, which left their layouts as they are.
    set port_buffer_masters {^BUF}
    if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) in {wide square}} {
        set port_buffer_masters {^(BUF|HB)}
    }
    set starts {}
    set ends {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [$port getNet]
        set start $net
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {[regexp $port_buffer_masters [[$inst getMaster] getName]]} {
                set start [[$inst findITerm Y] getNet]
            }
        }
        lappend starts $start

        lappend ends [$block findBTerm "scan_out\[$chain\]"]
    }

    # --------------------------------------------------------------------------
    # Scan flip-flops by leaf
    # --------------------------------------------------------------------------

    set leaves [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} { error "scan restitch: [$inst getName] has no clock net" }
        lassign [scan_restitch_centre $inst] x y
        dict lappend leaves [$clock getName] [list $inst $x $y]
        incr total
    }

    # Leaves with their flip-flop count and centre
    set groups {}
    dict for {leaf cells} $leaves {
        set sx 0
        set sy 0
        foreach cell $cells {
            set sx [expr {$sx + [lindex $cell 1]}]
            set sy [expr {$sy + [lindex $cell 2]}]
        }
        set count [llength $cells]
        lappend groups [list $leaf [expr {$sx / $count}] [expr {$sy / $count}] $count]
    }

    # --------------------------------------------------------------------------
    # Walk
    # --------------------------------------------------------------------------

    # Columns of equal flip-flop count, by the x of each group's centre
    set groups [lsort -integer -index 1 $groups]
    set columns {}
    set column {}
    set seen 0
    set next_column 1
    foreach group $groups {
        lappend column $group
        incr seen [lindex $group 3]
        if {$next_column < $chain_count && $seen >= $next_column * $total / $chain_count} {
            lappend columns $column
            set column {}
            incr next_column
        }
    }
    if {[llength $column] > 0} { lappend columns $column }

    set legs {}
    foreach column $columns {
        # West half by count, walked south; east half walked north
        set column_total 0
        foreach group $column { incr column_total [lindex $group 3] }
        set west {}
        set east {}
        set seen 0
        foreach group $column {
            if {$seen < $column_total / 2} { lappend west $group } else { lappend east $group }
            incr seen [lindex $group 3]
        }
        lappend legs {*}[lsort -integer -decreasing -index 2 $west] {*}[lsort -integer -increasing -index 2 $east]
    }
    # Each group's path heads for the centre of the next one.
    set walk {}
    set x [$core xMin]
    set y $north
    set count [llength $legs]
    for {set index 0} {$index < $count} {incr index} {
        set group [lindex $legs $index]
        set end_x ""
        set end_y ""
        if {$index + 1 < $count} {
            lassign [lrange [lindex $legs [expr {$index + 1}]] 1 2] end_x end_y
        }
        foreach cell [scan_restitch_walk_group [dict get $leaves [lindex $group 0]] $x $y $end_x $end_y] {
            lappend walk [list {*}$cell [lindex $group 0]]
            set x [lindex $cell 1]
            set y [lindex $cell 2]
        }
    }
    if {[llength $walk] != $total} { error "scan restitch: walk holds [llength $walk] of $total flip-flops" }

    # --------------------------------------------------------------------------
    # Stitch
    # --------------------------------------------------------------------------

    # Every SI pin and chain end leaves its old net first. The nets are
    # kept by name, since some are removed below.
    set old_nets {}
    foreach cell $walk {
        set si [[lindex $cell 0] findITerm SI]
        set net [$si getNet]
        if {$net ne "NULL"} {
            lappend old_nets [$net getName]
            $si disconnect
        }
    }
    foreach port $ends {
        set net [$port getNet]
        if {$net ne "NULL"} { lappend old_nets [$net getName] }
        $port disconnect
    }
    set port_buffer [[ord::get_db] findMaster $port_buffer_name]

    set hops {}
    set record [open $record_file w]
    set order [open $order_file w]
    set crossings 0
    set wire 0
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set previous_net [lindex $starts $chain]
        set previous_leaf ""
        set previous_point ""
        foreach cell [lrange $walk $first $last] {
            lassign $cell inst x y leaf
            [$inst findITerm SI] connect $previous_net
            set qn [$inst findITerm QN]
            set previous_net [$qn getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "scan_chain_[$inst getName]_qn"]
                $qn connect $previous_net
            }
            if {$previous_leaf ne "" && $previous_leaf ne $leaf} { incr crossings }
            if {$previous_point ne ""} {
                set hop [expr {abs($x - [lindex $previous_point 0]) + abs($y - [lindex $previous_point 1])}]
                set wire [expr {$wire + $hop}]
                if {$hop > $hop_um * $dbu} { lappend hops [list $previous_inst [$inst findITerm SI]] }
            }
            set previous_leaf $leaf
            set previous_point [list $x $y]
            set previous_inst $inst
            puts $order "$chain [$inst getName] $leaf"
        }
        # The port buffer stands beside the last flip-flop, and the wire to
        # the port hangs on it.
        set port [lindex $ends $chain]
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_port_buffer_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $port_net
        $port connect $port_net
        set box [$previous_inst getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set length [expr {$last - $first + 1}]
        lappend lengths $length
        puts $record "chain $chain $length"
    }
    close $record
    close $order

    # --------------------------------------------------------------------------
    # Buffers left without a load
    # --------------------------------------------------------------------------

    set removed 0
    while {[llength $old_nets] > 0} {
        set net [$block findNet [lindex $old_nets 0]]
        set old_nets [lrange $old_nets 1 end]
        if {$net eq "NULL"} continue
        if {[scan_restitch_load_count $net] > 0} continue
        set driver [scan_restitch_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend old_nets [$input getName] }
    }

    # --------------------------------------------------------------------------
    # Long hops
    # --------------------------------------------------------------------------

    # A neighbour further than hop_um away would hang its wire on the
    # functional output of the flip-flop before it, which slows that
    # flip-flop's own paths. A buffer beside the flip-flop takes the wire;
    # detailed placement makes it legal.
    set master [[ord::get_db] findMaster $hop_buffer]
    set index 0
    foreach hop $hops {
        lassign $hop driver load
        set qn_net [[$driver findITerm QN] getNet]
        set buffer [odb::dbInst_create $block $master "scan_hop_buffer_$index"]
        set net [odb::dbNet_create $block "scan_hop_$index"]
        [$buffer findITerm A] connect $qn_net
        $load disconnect
        $load connect $net
        [$buffer findITerm Y] connect $net
        set box [$driver getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr index
    }

    puts [format "scan restitch: %d flip-flops on %d leaves in %d chains of %d to %d, %d leaf crossings, %.0f um between neighbours, %d buffers removed, %d hops over %s um buffered" \
        $total [dict size $leaves] $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
        $crossings [expr {double($wire) / $dbu}] $removed [llength $hops] $hop_um]
}
