# ==============================================================================
# plan.tcl : floorplan figures shared by the layout stages
# ==============================================================================

set target_util  0.51
set aspect       1.5
set site_width   0.054
set row_height   0.270
set core_margin  1.08

# Keep-out around every SRAM, four rows deep
set halo         1.08

# The pin channel between the two SRAMs of a pair holds their hold buffers
# (about five for each of the 74 data inputs, some 60 um2 a channel) on top of
# the read and write logic that placement puts there, about 120 um2.
set channel      9.72

# Back-to-back pairs stand two sites apart, since their M4 obstructions
# reach the macro edge and two abutting ones break the M4 spacing rule
set pair_gap     0.108
