# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source flow/corners.tcl

# With the recovery the stage runs once for each mode (flow/backend.mk):
# the functional mode first, saved as 10_eco_func, then scan shift on its
# result, with the shift constraints in place of the functional ones, saved
# as 10_eco. Each session times hold in its own mode and repairs it to the
# margin; the threshold recovery belongs to the functional session. Shift
# comes last, so that its round sees the cells that the threshold recovery
# left, and a last session reads the result in the functional mode again
# (flow/mode_hold.tcl).
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_name [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "10_eco"}]

# ------------------------------------------------------------------------------
# Misses on extracted wires
# ------------------------------------------------------------------------------

load_extraction $flow_dir/${eco_name}_before.spef

# Slews on the scan enable tree count too, with its case analysis lifted.
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]

# The port budgets follow the tree's mean arrival, so the constraints are
# read again on the extracted tree. A load set after the SPEF is timed
# wrongly, so the SPEF is read again too.
read_sdc $func_sdc
read_spef -corner slow $flow_dir/${eco_name}_before.spef
read_spef -corner fast $flow_dir/${eco_name}_before.spef
report_stage ${eco_name}_before

# The timer answers in seconds.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
set cap_misses  [sta::max_capacitance_violation_count]
puts [format "eco: %s mode, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $eco_mode $setup_slack $hold_slack $slew_misses $cap_misses]

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# The round runs only where something misses. Hold counts as missed below
# 5 ps, since sign-off read the fast corner's input paths up to 1 ps below
# this figure (run r10). With the recovery no endpoint is padded above the
# 8 ps margin, so the floor is 6 ps in each mode, and the round runs in
# each mode whatever it reads: sign-off read the port-fed registers of the
# vector input 2.4 ps under this stage, 4.0 ps at the fast corner, where
# this stage read 7.0 ps and kept the database (run r63).
set hold_floor [expr {[recovery] ? 6 : 5}]
if {[recovery] || $setup_slack < 0 || $hold_slack < $hold_floor || $slew_misses > 0 || $cap_misses > 0} {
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
    # With the recovery the repairs work on the extracted wires. Starting the
    # incremental route puts its own estimates in their place, on which
    # repair_design found no slew within 10% of its limit where the
    # extraction had 310.6 against 320 ps and sign-off read 333 ps (run r63).
    # The constraints were just read again, so the extraction comes after.
    if {[recovery]} {
        read_spef -corner slow $flow_dir/${eco_name}_before.spef
        read_spef -corner fast $flow_dir/${eco_name}_before.spef
    }
    repair_design -slew_margin 10
    # With the recovery the functional session's setup repair aims at 30 ps
    # on the extracted wires rather than 5. Sign-off reads 6.6 to 9.6 ps
    # above this stage, and the square, whose placement and tree are as
    # released, signed off at +32.9 ps against release 1.5's +33.4 ps on the
    # same path with this stage at +26.3 ps (run r63).
    repair_timing -setup -setup_margin [expr {[recovery] && $eco_mode eq "func" ? 30 : 5}]
    set cells [llength [$block getInsts]]
    # In the wide-memory derivative sign-off read the hold of the Gram
    # macros' write inputs 4 ps under this stage (+4.4 against +8.4 ps at
    # wd_in[4]), from a later capture clock and an earlier input on its own
    # extraction (run r79). Their clock pins take 4 ps more hold uncertainty
    # for the repair.
    if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "wide"} {
        set gram_clocks {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
                lappend gram_clocks [get_pins [$inst getName]/clk]
            }
        }
        set_clock_uncertainty -hold 12 $gram_clocks
        puts [format "eco: %d Gram macro clock pins take 12 ps hold uncertainty" [llength $gram_clocks]]
    }
    repair_timing -hold -hold_margin 8 {*}[layout_options HOLD_OPTIONS]
    puts [format "eco: %s mode, hold repair added %d cells" $eco_mode [expr {[llength [$block getInsts]] - $cells}]]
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
        -output_drc           $flow_dir/${eco_name}_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -verbose              1
    filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
} else {
    puts "eco: $eco_mode mode, nothing misses, the database is kept"
}

if {$eco_mode eq "shift"} {
    save_stage $eco_name
    load_extraction $flow_dir/$eco_name.spef
    read_sdc $func_sdc
    read_spef -corner slow $flow_dir/$eco_name.spef
    read_spef -corner fast $flow_dir/$eco_name.spef
    report_stage $eco_name
    puts [format "eco: shift mode after the round, setup %.1f ps, hold %.1f ps" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    exit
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
load_extraction $flow_dir/$eco_name.spef
read_sdc $func_sdc
read_spef -corner slow $flow_dir/$eco_name.spef
read_spef -corner fast $flow_dir/$eco_name.spef
source flow/vt_recovery.tcl
recover_threshold_voltage 60 40 2 20 8

# The fast grade's keep-outs over the band's top rail come off (flow/rail_row.tcl).
source flow/rail_row.tcl
if {[fast_grade]} { rail_row_release }

save_stage $eco_name

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage $eco_name

unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
read_sdc $func_sdc
read_spef -corner slow $flow_dir/$eco_name.spef
read_spef -corner fast $flow_dir/$eco_name.spef
puts [format "eco: after the round, setup %.1f ps, hold %.1f ps, %d slew misses" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $slew_misses]
