# ==============================================================================
# fix1_eco.tcl : metal fix 1 rewired onto spares and rerouted
# ==============================================================================

source flow/corners.tcl

set block   [ord::get_db_block]
set touched {}

# Moves one pin onto a net; the net it leaves is rerouted too. Spares, tie
# cells and tie nets are dont_touch, which the database enforces on every
# connection, so the flag is lifted for the move and set again after it.
proc reconnect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "fix1: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} { error "fix1: no pin $inst_name/$pin or net $net_name" }
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net_name
    foreach object $held { $object setDoNotTouch 1 }
}

# The router keeps every wire that is left, so only the nets whose pins
# changed lose theirs.
proc reroute {round} {
    set nets [lsort -unique $::touched]
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "fix1: round $round reroutes [llength $nets] nets"
    global_route -end_incremental
    detailed_route \
        -output_drc           $::flow_dir/fix1_drc_$round.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -verbose              1
    set ::rerouted [lsort -unique [concat $::rerouted $nets]]
    set ::touched {}
}

set rerouted {}

# ------------------------------------------------------------------------------
# Patch connections
# ------------------------------------------------------------------------------

global_route -start_incremental

set source [open $::env(FIX1_EDITS) r]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect {
            lassign $fields - inst_name pin net_name
            reconnect $inst_name $pin $net_name
        }
        default {
            error "fix1: unknown edit $line"
        }
    }
}
close $source

reroute 1

# ------------------------------------------------------------------------------
# Hold on extracted wires
# ------------------------------------------------------------------------------

# Every endpoint under the block's 5 ps hold margin at the fast corner gets
# the nearest free BUFx2 spare in front of it, and the changed nets are
# routed again, for three rounds at most. Endpoints outside the patch count
# too, because the router also moves the wires of neighbours. Functional
# mode is judged here; in shift every D is deselected, and the chains
# themselves are not changed.
set hold_floor 5
set hold_buffers {}
for {set round 2} {$round <= 4} {incr round} {
    load_extraction $flow_dir/11_fix1.spef
    read_sdc $func_sdc
    read_spef -corner slow $flow_dir/11_fix1.spef
    read_spef -corner fast $flow_dir/11_fix1.spef
    set short {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_floor] {
        lappend short [get_full_name [get_property $path endpoint]]
    }
    if {[llength $short] == 0} break

    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_c*_buf* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        if {[[$inst findITerm Y] getNet] eq "NULL" && $input ne "NULL" && [string match *_lo [$input getName]]} {
            lappend free $inst
        }
    }
    global_route -start_incremental
    foreach pin_name $short {
        set pin [get_pins $pin_name]
        set inst_name [get_full_name [get_property $pin instance]]
        set pin_short [get_property $pin lib_pin_name]
        set iterm [[$block findInst $inst_name] findITerm $pin_short]
        lassign [$iterm getAvgXY] - x y
        set best {}
        set best_distance 1e12
        foreach spare $free {
            if {[lsearch -exact $hold_buffers [$spare getName]] >= 0} continue
            lassign [$spare getLocation] sx sy
            set d [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$d < $best_distance} { set best $spare; set best_distance $d }
        }
        if {$best eq ""} { error "fix1: FAIL no free BUFx2 spare left for hold at $pin_name" }
        set net_name fix1_hold[llength $hold_buffers]
        odb::dbNet_create $block $net_name
        reconnect [$best getName] A [[$iterm getNet] getName]
        reconnect [$best getName] Y $net_name
        reconnect $inst_name $pin_short $net_name
        lappend hold_buffers [$best getName]
        puts [format "fix1: hold at %s mended by %s, %.1f um away" $pin_name [$best getName] \
            [expr {$best_distance / 1000.0}]]
    }
    reroute $round
}

# ------------------------------------------------------------------------------
# Final database and timing
# ------------------------------------------------------------------------------

save_stage 11_fix1

load_extraction $flow_dir/11_fix1.spef
read_sdc $func_sdc
read_spef -corner slow $flow_dir/11_fix1.spef
read_spef -corner fast $flow_dir/11_fix1.spef
report_stage fix1

set record [open $flow_dir/fix1_routes.txt w]
puts $record "rerouted [llength $rerouted]"
puts $record "hold_buffers [llength $hold_buffers] $hold_buffers"
close $record
puts [format "fix1: func setup %.1f ps, hold %.1f ps after %d nets rerouted and %d hold buffers" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [llength $rerouted] [llength $hold_buffers]]
