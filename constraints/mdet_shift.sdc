# ==============================================================================
# mdet_shift.sdc : scan shift mode constraints, times in ps
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# A 10 ns shift period suits a 100 MHz tester channel. With 466 to 506
# flops a chain (base to wide-memory derivative) a load takes about 5 us,
# and with every flop toggling at a tenth of the core rate the shift power
# stays well under the functional figure.
set shift_period 10000
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk scan_clk}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is held high in shift: the scan clock multiplexer passes scan_clk,
# every SE pin selects SI and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# The tester holds core_clk low through shift, so it is no clock in this mode.
set_case_analysis 0 [get_ports core_clk]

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
# Scan ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set quarter      [expr {$shift_period / 4}]

set_input_delay  {*}$scan_outside -max $quarter [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0        [get_ports scan_in*]
set_output_delay {*}$scan_outside -max $quarter [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0        [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in* scan_en}]
set_load 3 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# The tester holds the functional inputs still during shift and ignores the
# outputs. They get the same quarter period on scan_clk, so that every
# register pin stays timed without an exception.
set functional_inputs  [get_ports {s_vec_tdata* s_vec_tvalid s_vec_tlast s_gram_tdata* s_gram_tuser*
                                   s_gram_tvalid s_gram_tlast m_det_tready
                                   s_axil_awaddr* s_axil_araddr* s_axil_awvalid s_axil_wvalid s_axil_bready
                                   s_axil_arvalid s_axil_rready s_axil_wdata* s_axil_wstrb*}]
set functional_outputs [get_ports {s_vec_tready s_gram_tready m_det_tdata* m_det_tuser* m_det_tvalid m_det_tlast
                                   axil_phase s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready
                                   s_axil_rvalid s_axil_bresp* s_axil_rresp* s_axil_rdata*}]

set_input_delay  {*}$scan_outside -max $quarter $functional_inputs
set_input_delay  {*}$scan_outside -min 0        $functional_inputs
set_output_delay {*}$scan_outside -max $quarter $functional_outputs
set_output_delay {*}$scan_outside -min 0        $functional_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $functional_inputs
set_load 3 $functional_outputs

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n axil_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_ports

# A zero input delay on scan_clk makes the first synchronizer stages timed
# endpoints; the bound below replaces their cycle check.
set_input_delay 0 -clock scan_clk $reset_ports

# The reset pins are asynchronous and stay deasserted during shift. They keep
# the functional bound of one core period to the first synchronizer stages.
set_max_delay -ignore_clock_latency 941 -from $reset_ports

# Hold is not checked from the reset pins: a change that lands on the first
# stage's edge only moves the reset by one cycle, which the synchronizer
# absorbs.
set_false_path -hold -from $reset_ports
