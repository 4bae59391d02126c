# ==============================================================================
# droute.tcl : detailed route and fill cells
# ==============================================================================

source flow/corners.tcl

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc           $flow_dir/8_droute_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -verbose              1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill cells only: they carry no metal but the rails, so they can go in
# after routing.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_stage 8_droute
