# ==============================================================================
# picture.tcl : placement picture of a layout stage
# ==============================================================================

source flow/libraries.tcl
read_physical_views
read_def $::env(PICTURE_DEF)

# Cells and macros only; the supply mesh would cover them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -resolution 0.08 $::env(PICTURE)
