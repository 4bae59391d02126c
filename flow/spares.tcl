# ==============================================================================
# spares.tcl : spare cell clusters on a grid over the rows
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Kind, master and count in every cluster (design specification, section 11.6)
set spare_mix {
    dff    SDFHx1_ASAP7_75t_R   2
    xor2   XOR2x1_ASAP7_75t_R   2
    xnor2  XNOR2x1_ASAP7_75t_R  2
    ao22   AO22x1_ASAP7_75t_R   2
    aoi21  AOI21x1_ASAP7_75t_R  2
    oai21  OAI21x1_ASAP7_75t_R  2
    nand2  NAND2x1_ASAP7_75t_R  5
    nor2   NOR2x1_ASAP7_75t_R   5
    buf    BUFx2_ASAP7_75t_R    3
    inv    INVx1_ASAP7_75t_R    6
    tielo  TIELOx1_ASAP7_75t_R  1
    tiehi  TIEHIx1_ASAP7_75t_R  1
}
set cluster_rows 4
set grid_pitch   25.0

# ------------------------------------------------------------------------------
# Free row area
# ------------------------------------------------------------------------------

# The rows stop at every SRAM keep-out, so their segments are the free
# area. Tap cells and earlier clusters are taken out of it.
set first_row   [lindex [$block getRows] 0]
set site_width  [[$first_row getSite] getWidth]
set row_height  [[$first_row getSite] getHeight]
set segments [dict create]
set orients  [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
set heights [lsort -integer [dict keys $segments]]

set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Whether the span x0 to x1 lies in one segment of the row at y and clear of
# every taken span
proc spare_span_free {y x0 x1} {
    global segments taken
    if {![dict exists $segments $y]} { return 0 }
    set inside 0
    foreach segment [dict get $segments $y] {
        if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} { set inside 1 ; break }
    }
    if {!$inside} { return 0 }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} { return 0 }
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Cluster footprint
# ------------------------------------------------------------------------------

# Cells are packed widest first into cluster_rows rows of equal width, so
# each cluster takes a rectangle of about 3.4 x 1.1 um.
set cells {}
set total_sites 0
foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set sites [expr {[$master getWidth] / $site_width}]
    for {set n 0} {$n < $count} {incr n} {
        lappend cells [list $kind$n $master $sites]
        incr total_sites $sites
    }
}
set cells [lsort -integer -decreasing -index 2 $cells]

set width_sites [expr {($total_sites + $cluster_rows - 1) / $cluster_rows}]
while {1} {
    set fill [lrepeat $cluster_rows 0]
    set layout {}
    foreach cell $cells {
        set placed 0
        for {set row 0} {$row < $cluster_rows} {incr row} {
            if {[lindex $fill $row] + [lindex $cell 2] <= $width_sites} {
                lappend layout [list {*}$cell $row [lindex $fill $row]]
                lset fill $row [expr {[lindex $fill $row] + [lindex $cell 2]}]
                set placed 1
                break
            }
        }
        if {!$placed} break
    }
    if {[llength $layout] == [llength $cells]} break
    incr width_sites
}
set cluster_width  [expr {$width_sites * $site_width}]
set cluster_height [expr {$cluster_rows * $row_height}]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / ($grid_pitch * $dbu)))}]
set rows    [expr {int(ceil([$core dy] / ($grid_pitch * $dbu)))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $rows}]

# Nearest free footprint to a grid point, searched on a 0.54 um raster up
# to 40 um away; an empty list where none is free
proc spare_nearest_spot {grid_x grid_y} {
    global heights cluster_rows cluster_width cluster_height site_width row_height dbu core
    set reach [expr {40 * $dbu}]
    set raster [expr {10 * $site_width}]
    set candidates {}
    set count [llength $heights]
    for {set index 0} {$index + $cluster_rows <= $count} {incr index} {
        set y [lindex $heights $index]
        set dy [expr {$y + $cluster_height / 2.0 - $grid_y}]
        if {abs($dy) > $reach} continue
        set first [expr {[$core xMin] + (($grid_x - $reach - [$core xMin]) / $raster) * $raster}]
        for {set x [expr {max($first, [$core xMin])}]} {$x <= $grid_x + $reach} {incr x $raster} {
            set dx [expr {$x + $cluster_width / 2.0 - $grid_x}]
            lappend candidates [list [expr {hypot($dx, $dy)}] $x $index]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x index
        set free 1
        for {set row 0} {$row < $cluster_rows} {incr row} {
            set y [lindex $heights [expr {$index + $row}]]
            if {$y != [lindex $heights $index] + $row * $row_height
                    || ![spare_span_free $y $x [expr {$x + $cluster_width}]]} {
                set free 0
                break
            }
        }
        if {$free} { return [list $x [lindex $heights $index] $distance] }
    }
    return {}
}

# Grid points on free rows take their clusters first. A point over an SRAM
# or keep-out moves to the nearest free footprint, and is dropped where that
# lies within half a pitch of a cluster already placed, since the cells
# around it are covered by that one.
set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set grid_x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set grid_y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
        set spot [spare_nearest_spot $grid_x $grid_y]
        if {$spot eq ""} { error "spares: no free footprint near grid point c${column}_r${row}" }
        lappend points [list c${column}_r${row} $grid_x $grid_y {*}$spot]
    }
}

set clusters {}
set dropped {}
foreach point [lsort -real -index 5 $points] {
    lassign $point name grid_x grid_y
    lassign [spare_nearest_spot $grid_x $grid_y] x y moved
    if {$x eq ""} { error "spares: no free footprint left near grid point $name" }
    set centre_x [expr {$x + $cluster_width / 2.0}]
    set centre_y [expr {$y + $cluster_height / 2.0}]
    if {$moved > 2 * $dbu} {
        set near 0
        foreach cluster $clusters {
            if {hypot($centre_x - [lindex $cluster 4], $centre_y - [lindex $cluster 5]) < $step_x / 2} { set near 1 }
        }
        if {$near} { lappend dropped $name ; continue }
    }
    lappend clusters [list $name $x $y $moved $centre_x $centre_y]
    for {set row 0} {$row < $cluster_rows} {incr row} {
        dict lappend taken [expr {$y + $row * $row_height}] [list $x [expr {$x + $cluster_width}]]
    }
}
set clusters [lsort -dictionary -index 0 $clusters]

# Square outline: the grid points over the west macros move into the band
# wherever a free footprint lies, so the vector input logic gets one more
# cluster at its median point, which keeps four or more within 25 um of it
# (design specification, square-outline section).
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "square"} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match u_vec_in.* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} { error "spares: no placed cell of u_vec_in" }
    set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [spare_nearest_spot $median_x $median_y] x y moved
    if {$x eq ""} { error "spares: no free footprint near the vector input's median point" }
    lappend clusters [list vec $x $y $moved [expr {$x + $cluster_width / 2.0}] [expr {$y + $cluster_height / 2.0}]]
    for {set row 0} {$row < $cluster_rows} {incr row} {
        dict lappend taken [expr {$y + $row * $row_height}] [list $x [expr {$x + $cluster_width}]]
    }
    puts [format "spares: vector input median at %.2f %.2f um" [expr {$median_x / double($dbu)}] [expr {$median_y / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Nets the spares join
# ------------------------------------------------------------------------------

# The ungated core_clk net is the output of the scan clock multiplexer,
# the one load of the core_clk port. The tree builder hangs the spare
# flip-flops on its leaves like any other register there.
set clock_mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]]
if {[llength $clock_mux] != 1} { error "spares: core_clk has [llength $clock_mux] loads, expected the clock multiplexer" }
set core_clock [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $clock_mux -filter "direction == output"]]]]

# Each spare flip-flop takes the scan enable net of the nearest scan
# flip-flop, so the enable tree grows where it already runs.
set enables {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend enables [list $x $y $net]
}
if {[llength $enables] == 0} { error "spares: no scan flip-flop with a scan enable" }

proc spare_nearest_enable {x y} {
    global enables
    set best ""
    foreach entry $enables {
        set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $entry 2]] }
    }
    return [lindex $best 1]
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# Every gate input and flip-flop D is tied to its cluster's TIELO, and
# every gate output is left open. SI stays open until the chains are
# stitched on the clock tree's leaves. The cells are FIRM, so later
# legalising moves other cells around them.
set def_orients {R0 N MX FS R180 S MY FN}
set record [open $flow_dir/spares.txt w]
puts $record [format "%-26s %-20s %10s %10s %-6s %s" "# instance" master x_um y_um orient pins]
set untouched_cells {}
set untouched_nets {}
foreach cluster $clusters {
    lassign $cluster name x y moved centre_x centre_y
    set low  [odb::dbNet_create $block spare_${name}_lo]
    set high [odb::dbNet_create $block spare_${name}_hi]
    lappend untouched_nets spare_${name}_lo spare_${name}_hi
    set enable [spare_nearest_enable $centre_x $centre_y]

    foreach cell $layout {
        lassign $cell kind master sites row offset
        set inst [odb::dbInst_create $block $master spare_${name}_$kind]
        set cell_y [expr {$y + $row * $row_height}]
        $inst setOrient [dict get $orients $cell_y]
        $inst setLocation [expr {$x + $offset * $site_width}] $cell_y
        $inst setPlacementStatus FIRM

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {[string match tielo* $kind]} {
                $iterm connect $low
            } elseif {[string match tiehi* $kind]} {
                $iterm connect $high
            } elseif {[string match dff* $kind]} {
                switch $pin {
                    CLK { $iterm connect $core_clock }
                    SE  { $iterm connect $enable }
                    D   { $iterm connect $low }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        if {![string match dff* $kind]} { lappend untouched_cells [$inst getName] }

        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend pins "[$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
        lassign [$inst getLocation] cell_x cell_y
        puts $record [format "%-26s %-20s %10.3f %10.3f %-6s %s" [$inst getName] [$master getName] \
            [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] [dict get $def_orients [$inst getOrient]] [join $pins " "]]
    }
}
close $record

# Repair, sizing and buffering leave the spare gates, the tie cells and
# their nets alone from here. The flip-flops stay free until the clock tree
# and the chains reach them, since both reconnect their pins.
set_dont_touch [get_cells $untouched_cells]
set_dont_touch [get_nets $untouched_nets]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILL)} [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach cluster $clusters {
        set distance [expr {hypot($cx - [lindex $cluster 4], $cy - [lindex $cluster 5])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} { set worst $nearest ; set worst_cell [$inst getName] }
}

set area 0
foreach cell $layout {
    set master [lindex $cell 1]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {double($area) * [llength $clusters] / $dbu / $dbu}]
puts [format "spares: %d clusters of %d cells on a %d x %d grid (%.1f x %.1f um), %d grid points dropped: %s" \
    [llength $clusters] [llength $layout] $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
    [llength $dropped] [join $dropped " "]]
puts [format "spares: %.1f um2 of spare cells, every placed cell within %.1f um of a cluster (farthest %s)" \
    $area [expr {$worst / $dbu}] $worst_cell]
foreach cluster $clusters {
    lassign $cluster name x y moved centre_x centre_y
    puts [format "spares: cluster %-7s at %7.2f %7.2f um, %5.1f um from its grid point" \
        $name [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {$moved / $dbu}]]
}
