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
# Scan clock input
# ------------------------------------------------------------------------------

# scan_clk is no clock in functional mode, so repair sized its way from the
# port to the multiplexer as untimed data, with the weakest cells. Each
# buffer and inverter on it becomes a strong SLVT cell that repair may not
# touch.
set net [[$block findBTerm scan_clk] getNet]
set strengthened 0
while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        $inst swapMaster [$db findMaster BUFx4f_ASAP7_75t_SL]
    } elseif {[regexp {^INV} $master]} {
        $inst swapMaster [$db findMaster INVx4_ASAP7_75t_SL]
    } else {
        break
    }
    set_dont_touch [get_cells [$inst getName]]
    incr strengthened
    set net [[$inst findITerm Y] getNet]
}
puts "cts: $strengthened cells on the scan clock input strengthened"

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Stitching moved each scan output onto the QN net of its chain's last
# flip-flop, behind no port buffer.
set added 0
foreach port [get_ports scan_out*] {
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver ne "" && [string match BUF* [$driver getName]]} continue
    set index [regsub -all {\D} [get_full_name $port] ""]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name scan_out_buffer_$index -net_name scan_out_$index
    incr added
}
puts "cts: $added scan outputs given a port buffer"

estimate_parasitics -placement
repair_scan_enable -slew_margin 20
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set max_skew     50
set max_slew     60
set cluster_size 24
set cluster_span 20

# With the setup recovery (final revision) the tree keeps the scan clock
# multiplexer single. From release 1.2 the builder copied it there, so that
# a lane's column entries and its product registers met only at the root
# buffer, and the worst setup path lost 13.5 ps of common clock path; it is
# the cause of the fall from +32.7 to +28.2 ps at sign-off (run r63).
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf                     BUFx16f_ASAP7_75t_SL \
    -buf_list                     $tree_buffers \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_span \
    -max_skew                     $max_skew \
    -max_slew                     $max_slew \
    -apply_ndr                    none \
    {*}[layout_options TREE_OPTIONS]
report_cts -out_file $flow_dir/6_cts.rpt

# ------------------------------------------------------------------------------
# Scan chains on the tree's leaves
# ------------------------------------------------------------------------------

# Before any hold repair, the chains are stitched again so that neighbours
# share a clock leaf (flow/scan_restitch.tcl). A neighbour more than 8 um
# away is fed through a buffer beside the flip-flop before it, and each
# scan output gets a port buffer beside its chain's last flip-flop. The new
# lengths replace the record of global placement, which the scan shift
# simulation reads.
source flow/scan_restitch.tcl
restitch_scan_chains $block 16 $flow_dir/scan_chains.txt $flow_dir/6_scan_order.txt 8 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R

# With the recovery, hold repair no longer pads the scan inputs. In the
# final revision and the fast grade each scan_in pin meets its chain's first
# flip-flop with no cell between, and the padding's hold buffer had stood in
# for a port buffer; without it sign-off's port buffer rule failed on
# scan_in[5] (run r63). Such a scan input gets a port buffer here; the
# derivatives' scan inputs have theirs from global placement.
if {[recovery]} {
    set added 0
    foreach port [get_ports scan_in*] {
        set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
        }
        if {$buffered} continue
        set index [regsub -all {\D} [get_full_name $port] ""]
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name scan_in_buffer_$index -net_name scan_in_port_$index
        incr added
    }
    puts "cts: $added scan inputs given a port buffer"
}

# The spare flip-flops now hang on the tree and sit in the chains, so repair
# may leave them alone from here. Set earlier, the tree builder and the
# restitch could not reconnect their pins.
set_dont_touch [get_cells spare_*_dff*]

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

# With the setup recovery (final revision) the repair changes only cells of
# the paths under the margin. As released it sizes every cell together
# where any path misses, and in the final revision, which starts here about
# 19 ps short on the lanes' column entries behind their row clock gates,
# that moved 8,431 cells and 1,588 flip-flops in threshold (runs r62, r63).
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 {*}[layout_options TREE_REPAIR_OPTIONS]
detailed_placement

# Hold at the fast corner. Every SRAM input needs 50 ps, so the pin channels
# take the delay buffers.
# Shift mode times the functional inputs on scan_clk from the mean arrival
# of all its registers, which comes before that of the AXI4-Lite registers
# behind their gate, so their hold is about 8 ps tighter there. Their repair
# here takes 10 ps more hold uncertainty on axil_clk for it.
# With the recovery, only endpoints under the margin are repaired; as
# released, endpoints that already meet it are padded too (run r62).
estimate_parasitics -placement
set_clock_uncertainty -hold 18 [get_clocks axil_clk]
repair_timing -hold -hold_margin 8 {*}[layout_options HOLD_OPTIONS]
read_sdc $func_sdc
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
