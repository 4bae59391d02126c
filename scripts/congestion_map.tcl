# ==============================================================================
# congestion_map.tcl : global route congestion picture of a placed tree
# ==============================================================================

source flow/libraries.tcl
read_physical_views
read_def $::env(TREE_DEF)

# The flow's routing layers and track reserve, the derivative's included
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "wide"} {
    set_global_routing_layer_adjustment M5-M7 0.20
}
set_macro_extension 2
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORT)

# Cells and routing congestion only
set options [list -display_option [list "Heat Maps/Routing Congestion" true]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
set die   [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image {*}$options -resolution [expr {$width / 800.0}] $::env(PICTURE)
