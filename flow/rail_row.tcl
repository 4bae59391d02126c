# ==============================================================================
# rail_row.tcl : the fast grade keeps cells off the middle band's top row
# ==============================================================================
#
# The base grid's M5 straps in the middle band end at the band's top edge,
# and only 7 via stacks join the VDD rail of the band's top row to M5, so
# between them that rail is fed along M1 and M2 (the fast grade's first
# sign-off: 14.6 mV, 2.08% of drop at a clock leaf buffer on it, against
# 6.2 mV on the final revision). The grid is frozen, so the fast grade
# leaves the rows on that rail empty: placement keep-outs over them from
# global placement on, taken off again before the routed database is
# saved, so that the keep-outs stay the base's. Only the fast grade
# (FLOW_GRADE = fast) runs these procedures.

proc fast_grade {} {
    return [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "fast"}]
}

# Boxes of the rows on the band's top rail, in database units: the full-
# width row whose top edge is the last row edge under the band's top, and
# the channel rows above that stand on the same rail
proc rail_row_boxes {block} {
    set stream [open $::flow_dir/1_floorplan.json]
    set text [read $stream]
    close $stream
    if {![regexp {"band": \[([0-9.]+), ([0-9.]+)\]} $text -> low high]} {
        error "rail row: no band in $::flow_dir/1_floorplan.json"
    }
    set top [expr {round($high * [$block getDbUnitsPerMicron])}]
    set rail ""
    foreach row [$block getRows] {
        set y [[$row getBBox] yMax]
        if {$y <= $top && ($rail eq "" || $y > $rail)} { set rail $y }
    }
    if {$rail eq ""} { error "rail row: no row under the band's top" }
    set boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] == $rail || [$box yMin] == $rail} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Keep-outs lie on the rail's rows between the fixed cells there (taps,
# edge cells, spares), which a keep-out may not cover. A second call, after
# the spares are in, lays them again.
proc rail_row_owned {blockage boxes} {
    set b [$blockage getBBox]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$b yMin] == $y0 && [$b yMax] == $y1 && [$b xMin] >= $x0 && [$b xMax] <= $x1} { return 1 }
    }
    return 0
}

proc rail_row_keepout {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [rail_row_boxes $block]
    foreach blockage [$block getBlockages] {
        if {[rail_row_owned $blockage $boxes]} { odb::dbBlockage_destroy $blockage }
    }
    set count 0
    set width 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set fixed {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} continue
            set b [$inst getBBox]
            if {[$b yMin] < $y1 && [$b yMax] > $y0 && [$b xMin] < $x1 && [$b xMax] > $x0} {
                lappend fixed [list [$b xMin] [$b xMax]]
            }
        }
        set x $x0
        foreach span [concat [lsort -integer -index 0 $fixed] [list [list $x1 $x1]]] {
            lassign $span left right
            if {$left > $x} {
                odb::dbBlockage_create $block $x $y0 $left $y1
                incr count
                incr width [expr {$left - $x}]
            }
            set x [expr {max($x, $right)}]
        }
    }
    puts [format "rail row: %d keep-outs, %.3f um of rows on the band's top rail" $count [expr {double($width) / $dbu}]]
}

# Keep-outs off, with their count
proc rail_row_clear {} {
    set block [ord::get_db_block]
    set boxes [rail_row_boxes $block]
    set removed 0
    foreach blockage [$block getBlockages] {
        if {[rail_row_owned $blockage $boxes]} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    return $removed
}

proc rail_row_release {} {
    set block [ord::get_db_block]
    set boxes [rail_row_boxes $block]
    set removed [rail_row_clear]
    if {$removed == 0} { error "rail row: no keep-out on the rail's rows" }
    # No cell but taps, fill and the fixed spares may stand on the rows.
    set on_row 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILL)} [$master getName]] || [string match spare_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {FIRM FIXED}} continue
        set b [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$b yMin] < $y1 && [$b yMax] > $y0 && [$b xMin] < $x1 && [$b xMax] > $x0} { incr on_row; break }
        }
    }
    if {$on_row > 0} { error "rail row: $on_row cells stand on the rail's rows" }
    # The fill stages left the kept-out sites empty; filled now, each n-well
    # reaches a tap again.
    filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    puts "rail row: $removed keep-outs taken off and their rows filled, the rail's rows hold no logic cell"
}
