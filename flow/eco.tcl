# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source flow/corners.tcl

# ------------------------------------------------------------------------------
# Misses on extracted wires
# ------------------------------------------------------------------------------

load_extraction $flow_dir/10_eco_before.spef

# Slews on the scan enable tree count too, with its case analysis lifted.
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]

# The port budgets follow the tree's mean arrival, so the constraints are
# read again on the extracted tree. A load set after the SPEF is timed
# wrongly, so the SPEF is read again too.
read_sdc $func_sdc
read_spef -corner slow $flow_dir/10_eco_before.spef
read_spef -corner fast $flow_dir/10_eco_before.spef
report_stage 10_eco_before

# The timer answers in seconds.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
set cap_misses  [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $setup_slack $hold_slack $slew_misses $cap_misses]

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# The round runs only where something misses. Hold counts as missed below
# 5 ps, since sign-off read the fast corner's input paths up to 1 ps below
# this figure (run r10).
set hold_floor 5
if {$setup_slack < 0 || $hold_slack < $hold_floor || $slew_misses > 0 || $cap_misses > 0} {
    set block [ord::get_db_block]
    remove_fillers

    # Cells that stand now stay where they are; only new and resized cells
    # are placed. They are kept by name, since repair removes some.
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend standing [$inst getName]
        }
    }

    global_route -start_incremental
    repair_scan_enable -slew_margin 10
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 8
    set locked {}
    foreach name $standing {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental

    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route \
        -output_drc           $flow_dir/10_eco_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -verbose              1
    filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
} else {
    puts "eco: nothing misses, the database is kept"
}

# ------------------------------------------------------------------------------
# Power recovery
# ------------------------------------------------------------------------------

# On the extracted wires, off-path cells go one threshold up where their
# slow-corner setup slack exceeds 60 ps, and keep the step where it stays
# at 40 ps or more (flow/vt_recovery.tcl). The worst paths, under 40 ps,
# keep their cells, and no wire moves, so the extraction stands. The
# recovery is undone if the worst setup slack ends under 20 ps (sign-off
# read 6.7 to 7.8 ps more than this stage on runs r16 and r17) or the worst
# hold slack under the 8 ps repair margin, where either was above it.
load_extraction $flow_dir/10_eco.spef
read_sdc $func_sdc
read_spef -corner slow $flow_dir/10_eco.spef
read_spef -corner fast $flow_dir/10_eco.spef
source flow/vt_recovery.tcl
recover_threshold_voltage 60 40 2 20 8

# The fast grade's keep-outs over the band's top rail come off (flow/rail_row.tcl).
source flow/rail_row.tcl
if {[fast_grade]} { rail_row_release }

save_stage 10_eco

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage 10_eco

unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
read_sdc $func_sdc
read_spef -corner slow $flow_dir/10_eco.spef
read_spef -corner fast $flow_dir/10_eco.spef
puts [format "eco: after the round, setup %.1f ps, hold %.1f ps, %d slew misses" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $slew_misses]
