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

global_route \
    -congestion_iterations  100 \
    -congestion_report_file $flow_dir/7_congestion.rpt \
    -allow_congestion \
    -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 7_groute_before

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 7_groute

save_stage 7_groute
