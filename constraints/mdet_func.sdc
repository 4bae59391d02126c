# ==============================================================================
# mdet_func.sdc : functional mode constraints, times in ps
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 941
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axil_clk is core_clk through the axil gate, enabled on every other cycle.
# It is found by query so that the flattened spelling of the name does not
# matter.
set axil_gate_out {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[regexp {u_clock_reset.u_axil_gate} [get_full_name $pin]]} {
        lappend axil_gate_out $pin
    }
}
if {[llength $axil_gate_out] != 1} {
    error "mdet_func.sdc: expected one axil clock gate, found [llength $axil_gate_out]"
}
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges {1 2 5} $axil_gate_out

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk scan_clk}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is held low in functional mode and capture, so the scan clock
# multiplexer passes core_clk and every SE pin selects D.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Streams on core_clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set stream_inputs  [get_ports {s_vec_tdata* s_vec_tvalid s_vec_tlast s_gram_tdata* s_gram_tuser* s_gram_tvalid s_gram_tlast m_det_tready}]
set stream_outputs [get_ports {s_vec_tready s_gram_tready m_det_tdata* m_det_tuser* m_det_tvalid m_det_tlast axil_phase}]

set_input_delay  {*}$core_outside -max 420 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 380 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_load 3 $stream_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite on axil_clk
# ------------------------------------------------------------------------------

set axil_outside [at_mean_arrival axil_clk]

set axil_inputs  [get_ports {s_axil_awaddr* s_axil_araddr* s_axil_awvalid s_axil_wvalid s_axil_bready
                             s_axil_arvalid s_axil_rready s_axil_wdata* s_axil_wstrb*}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
                             s_axil_bresp* s_axil_rresp* s_axil_rdata*}]

set_input_delay  {*}$axil_outside -max 940 $axil_inputs
set_input_delay  {*}$axil_outside -min 0   $axil_inputs
set_output_delay {*}$axil_outside -max 940 $axil_outputs
set_output_delay {*}$axil_outside -min 0   $axil_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $axil_inputs
set_load 3 $axil_outputs

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# The chains stay wired in functional mode, where SE selects D and the scan
# ports carry no data. Half a period on core_clk keeps their paths timed
# without an exception.
set_input_delay  {*}$core_outside -max 470 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 470 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in* scan_en}]
set_load 3 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n axil_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_ports

# A zero input delay on core_clk makes the first synchronizer stages timed
# endpoints; the bound below replaces their cycle check.
set_input_delay 0 -clock core_clk $reset_ports

# The reset pins are asynchronous and enter two-flop synchronizers, whose
# outputs force every READY and VALID output low. A bound of one core period
# holds the synchronizer latency to two or three edges.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports

# Hold is not checked from the reset pins: a change that lands on the first
# stage's edge only moves the reset by one cycle, which the synchronizer
# absorbs.
set_false_path -hold -from $reset_ports
