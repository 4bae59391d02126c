# ==============================================================================
# vt_recovery.tcl : power recovery by threshold voltage on the routed database
# ==============================================================================

# Repair before routing sizes all cells together and takes many off-path
# cells to a lower threshold, where they draw more internal power and
# leakage than their slack needs. On the routed and extracted database,
# recover_threshold_voltage takes each logic cell whose worst setup slack at
# the slow corner exceeds take_ps one step up in threshold (SLVT to LVT,
# LVT to RVT) and keeps the step only where the cell's worst slack stays at
# keep_ps or more once every step is timed. Twin cells of the three
# thresholds share one layout but for the threshold implant, so no wire
# moves. Slower cells only add hold slack. Sequential cells, clock gates,
# spare cells and every cell on a clock net stay as they are. The whole
# recovery is undone if the worst setup or hold slack falls below its floor,
# or a slew or capacitance limit breaks.

proc vt_recovery_step {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

proc vt_recovery_cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[catch {get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max} slack]} continue
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vt_recovery_candidate {inst} {
    if {[string match spare_* [$inst getName]]} { return 0 }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(ICG|TAPCELL|FILL|DECAP)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

proc recover_threshold_voltage {take_ps keep_ps passes setup_floor_ps hold_floor_ps} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_before  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slew_before  [sta::max_slew_violation_count]
    set cap_before   [sta::max_capacitance_violation_count]
    set log {}

    for {set pass 1} {$pass <= $passes} {incr pass} {
        # Steps on every cell with slack to spare
        set stepped {}
        foreach inst [$block getInsts] {
            set higher [vt_recovery_step [[$inst getMaster] getName]]
            if {$higher eq "" || ![vt_recovery_candidate $inst]} continue
            set slack [vt_recovery_cell_slack $inst]
            if {$slack eq "" || $slack < $take_ps} continue
            lappend stepped [list $inst [[$inst getMaster] getName]]
            $inst swapMaster [$db findMaster $higher]
        }

        # Steps taken back, worst first, until every stepped cell keeps
        # keep_ps
        set taken_back 0
        while {1} {
            set worst ""
            set kept {}
            foreach entry $stepped {
                set slack [vt_recovery_cell_slack [lindex $entry 0]]
                if {$slack ne "" && $slack < $keep_ps} {
                    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $entry $slack] }
                }
            }
            if {$worst eq ""} break
            # The worst cell and every stepped cell under keep_ps go back
            # together, the worst one surely.
            set remaining {}
            foreach entry $stepped {
                set slack [vt_recovery_cell_slack [lindex $entry 0]]
                if {$slack ne "" && $slack < $keep_ps} {
                    [lindex $entry 0] swapMaster [$db findMaster [lindex $entry 1]]
                    lappend log [list [lindex $entry 0] [lindex $entry 1]]
                    incr taken_back
                } else {
                    lappend remaining $entry
                }
            }
            set stepped $remaining
        }
        foreach entry $stepped { lappend log [list [lindex $entry 0] [lindex $entry 1] stepped] }
        puts [format "vt recovery: pass %d, %d cells one threshold up, %d taken back" \
            $pass [expr {[llength $stepped]}] $taken_back]
    }

    # A weak cell on a long net can keep its slack one threshold up and still
    # break a slew limit (a hold buffer into two SRAM rows, say). The steps
    # on the driver and loads of every pin that breaks a limit go back
    # before the figures are judged, so that one such net does not undo the
    # whole recovery.
    if {[sta::max_slew_violation_count] > $slew_before} {
        with_output_to_variable report { report_check_types -max_slew -violators }
        set breaking {}
        foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $report] {
            foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
                lappend breaking [get_full_name [get_cells -of_objects $other]]
            }
        }
        set kept {}
        set taken_back 0
        foreach entry $log {
            if {[llength $entry] == 3 && [[lindex $entry 0] getName] in $breaking} {
                [lindex $entry 0] swapMaster [$db findMaster [lindex $entry 1]]
                lappend kept [lrange $entry 0 1]
                incr taken_back
            } else {
                lappend kept $entry
            }
        }
        set log $kept
        puts "vt recovery: $taken_back steps taken back on nets that break a slew limit"
    }

    set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_after  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slew_after  [sta::max_slew_violation_count]
    set cap_after   [sta::max_capacitance_violation_count]
    puts [format "vt recovery: setup %.1f to %.1f ps, hold %.1f to %.1f ps, slew misses %d to %d, capacitance misses %d to %d" \
        $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after $cap_before $cap_after]

    # A stepped cell's input capacitance moves the paths that pass its
    # inputs, so the worst setup slack may shift by a picosecond or so. The
    # recovery stands while the worst setup slack stays at setup_floor_ps
    # or more (or does not fall) and the worst hold slack at the hold
    # margin hold_floor_ps or more (or does not fall).
    set setup_limit [expr {min($setup_before, $setup_floor_ps) - 0.05}]
    set hold_limit  [expr {min($hold_before, $hold_floor_ps) - 0.05}]
    if {$setup_after < $setup_limit || $hold_after < $hold_limit \
            || $slew_after > $slew_before || $cap_after > $cap_before} {
        # Undo every step, last first
        foreach entry [lreverse $log] {
            if {[llength $entry] == 3} { [lindex $entry 0] swapMaster [$db findMaster [lindex $entry 1]] }
        }
        puts "vt recovery: undone, since a figure above got worse"
        return 0
    }
    return 1
}
