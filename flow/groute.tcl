# ==============================================================================
# groute.tcl : global route and repair on routed wire estimates
# ==============================================================================

source flow/corners.tcl

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# M1 holds the cell pins and M8 and M9 the supply mesh. A quarter of every
# layer's tracks is held back for pin access and the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

# In the derivative, the streams' west and east pins beside the macro row
# and the macros' write data and far-end pins reach the logic over the
# macros on M5 to M7, so less of those layers is held back (design
# specification, derivative section).
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "wide"} {
    set_global_routing_layer_adjustment M5-M7 0.20
}

# On the square outline M6 is the only horizontal layer over the macros,
# and the Gram address and control buses run on it along the die edges to
# the far ends of the channels. It carries no cell pins, so less of it is
# held back (design specification, square-outline section). The AXI4-Lite
# pins on the north edge reach their logic over bank 1's macros on M5, and
# their wires turn down into the rows at the macros' south edge, so M5 is
# held back as in the wide-memory derivative. The router
# writes its congestion report only while an edge is over capacity; each
# round's report is kept for the congestion map.
set square [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "square"}]
set report_rounds {}
if {$square} {
    set_global_routing_layer_adjustment M6 0.15
    set_global_routing_layer_adjustment M5 0.20
    file delete {*}[glob -nocomplain $flow_dir/7_congestion*.rpt]
    set report_rounds {-congestion_report_iter_step 1}
}

global_route \
    -congestion_iterations  100 \
    -congestion_report_file $flow_dir/7_congestion.rpt \
    -allow_congestion \
    -verbose {*}$report_rounds

if {$square} {
    foreach report [glob -nocomplain $flow_dir/7_congestion*.rpt] {
        file rename -force $report [string map {7_congestion 7_first_congestion} $report]
    }
}

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 7_groute_before

# With the recovery, hold is repaired only where it misses the margin, as
# in the tree stage.
global_route -start_incremental
repair_design
# With the setup recovery (final revision) the repair here keeps 12 ps in
# hand rather than 5. The tree stage's repair no longer sizes every cell,
# and this repair spends what a path has above its aim on area: at 5 ps
# the final revision reached the ECO stage with 12.9 ps, where sign-off's
# +28.2 ps of release 1.5 needs about 20 (sign-off reads 6.6 to 9.6 ps
# above the ECO stage); 20 ps left 39.9 ps and more SLVT cells (run r63).
repair_timing -setup -setup_margin [expr {[setup_recovery] ? 12 : 5}]
repair_timing -hold -hold_margin 8 {*}[layout_options HOLD_OPTIONS]
detailed_placement
global_route -end_incremental
check_placement -verbose

# Detailed routing of the square starts only from a global route without
# overflow.
if {$square && [file exists $flow_dir/7_congestion.rpt]} {
    error "groute: the global route ends with overflow, see $flow_dir/7_congestion.rpt"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 7_groute

save_stage 7_groute
