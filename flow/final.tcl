# ==============================================================================
# final.tcl : final database, netlist and extracted timing
# ==============================================================================

source flow/corners.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $flow_dir/9_antenna.rpt

# The database is saved before extraction, as the router left it.
save_stage 9_final

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance. The values are those of the
# extraction rules, so that analyses of the supply mesh can run.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

load_extraction $flow_dir/9_final.spef
report_stage 9_final
