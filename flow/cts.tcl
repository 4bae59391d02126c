# ==============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ==============================================================================

set clock_tree_built 0
source flow/corners.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock cells to super-low threshold
# ------------------------------------------------------------------------------

# The scan clock multiplexer and every clock gate come from the RTL in RVT.
# Each becomes its SLVT twin of the same footprint, which takes 20 to 30 ps
# out of the insertion at the slow corner.
set swapped 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+|AO22x2|INVx1)_ASAP7_75t_R$} $master -> base]} continue
    if {![string match ICG* $base] && ![string match *u_clock_mux* $name]} continue
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    incr swapped
}
puts "cts: $swapped clock cells swapped to SLVT"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set max_skew     50
set max_slew     60
set cluster_size 24
set cluster_span 20

estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf                     BUFx16f_ASAP7_75t_SL \
    -buf_list                     $tree_buffers \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_span \
    -max_skew                     $max_skew \
    -max_slew                     $max_slew \
    -apply_ndr                    none
report_cts -out_file $flow_dir/6_cts.rpt

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_stage 6_cts_tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement

# Hold at the fast corner. Every SRAM input needs 50 ps, so the pin channels
# take the delay buffers.
estimate_parasitics -placement
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
