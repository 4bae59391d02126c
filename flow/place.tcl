# ==============================================================================
# place.tcl : legal placement and repair before the clock tree
# ==============================================================================

source flow/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The clusters go in on the globally placed database, ahead of the legal
# placement that clears their sites (flow/spares.tcl).
source flow/rail_row.tcl
if {[fast_grade]} { rail_row_clear }
source flow/spares.tcl
if {[fast_grade]} { rail_row_keepout }

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Clocks are still ideal here, so only setup is repaired. Hold repair follows the
# clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $flow_dir/5_paths.rpt
report_checks -path_delay min -group_path_count 5                            > $flow_dir/5_hold.rpt
report_worst_slack -max                                                      > $flow_dir/5_slack.rpt
report_worst_slack -min                                                     >> $flow_dir/5_slack.rpt
report_tns                                                                  >> $flow_dir/5_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators        >> $flow_dir/5_slack.rpt
report_design_area                                                          >> $flow_dir/5_slack.rpt

# Requirement 2 loop, stage by stage: the worst path from each register group
# into the next, from lane k's operand register back to lane 0's.
set loop_stages {
    operand       {u_mac_array.g_lane*.u_lane.estimate*}
    products      {u_mac_array.g_lane*.u_lane.product_*}
    product_sum   {u_mac_array.g_lane*.u_lane.complex_*}
    accumulate    {u_mac_array.g_lane*.u_lane.accumulator_*}
    select        {u_mac_array.selected_sum_*}
    residual      {u_update_unit.error_*}
    step_add      {u_update_unit.z_*}
    projector     {u_update_unit.sign_* u_update_unit.u_* u_update_unit.distance_* u_update_unit.slope_7* u_update_unit.offset_7*}
    broadcast     {u_update_unit.broadcast_estimate*}
    lane0_operand {u_mac_array.g_lane?0?.u_lane.estimate*}
}
set record [open $flow_dir/5_loop.txt w]
set previous {}
foreach {stage patterns} $loop_stages {
    set cells [get_cells -quiet $patterns]
    if {$previous ne "" && [llength $cells] > 0 && [llength $previous] > 0} {
        with_output_to_variable text {report_checks -from $previous -to $cells -path_delay max -digits 1}
        if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack] && [regexp {Startpoint: (\S+)} $text -> start] && [regexp {Endpoint: (\S+)} $text -> end]} {
            puts $record [format "%-14s %8.1f ps  %s -> %s" $stage $slack $start $end]
        } else {
            puts $record [format "%-14s no path" $stage]
        }
    } elseif {[llength $cells] == 0} {
        puts $record [format "%-14s no registers match %s" $stage $patterns]
    }
    set previous $cells
}
close $record

# Threshold share by count, taps and fill left out
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^TAPCELL|^FILL|^DECAP} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set record [open $flow_dir/5_cells.txt w]
dict for {vt count} $counts {
    puts $record [format "%-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $record [format "all %7d" $total]
close $record

save_stage 5_place
