// ==============================================================================
// clock_reset.sv : scan clock select, axil_clk divider and reset synchronizers
// ==============================================================================

module clock_reset (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic axil_rst_n,
  output logic core_clock,
  output logic axil_clock,
  output logic axil_phase,
  output logic core_reset,
  output logic axil_reset,
  output logic axil_port_reset
);

  // ----------------------------------------------------------------------------
  // Scan clock select
  // ----------------------------------------------------------------------------

  clock_mux u_clock_mux (
    .core_clock  (core_clk),
    .scan_clock  (scan_clk),
    .scan_enable (scan_en),
    .clock       (core_clock)
  );

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  logic core_rst_n_sync;

  sync_2ff u_core_sync (
    .clock    (core_clock),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_sync)
  );

  assign core_reset = !core_rst_n_sync;

  // ----------------------------------------------------------------------------
  // Divider
  // ----------------------------------------------------------------------------

  // Only a joint reset restarts the divider. Three cycles after the joint
  // reset begins it holds the gate open, so that the AXI4-Lite logic is
  // cleared at the core_clk rate, until three cycles after the joint reset
  // ends. By then the logic has entered reset on an edge of the running
  // divider, and its outputs have been low for a whole axil_clk cycle.
  logic       axil_rst_n_core;
  logic       joint_reset;
  logic [3:0] joint_delay;

  sync_2ff u_joint_sync (
    .clock    (core_clock),
    .data_in  (axil_rst_n),
    .data_out (axil_rst_n_core)
  );

  assign joint_reset = core_reset && !axil_rst_n_core;

  always_ff @(posedge core_clock) begin
    joint_delay <= {joint_delay[2:0], joint_reset};
  end

  always_ff @(posedge core_clock) begin
    axil_phase <= joint_delay[2] || !axil_phase;
  end

  clock_gate u_axil_gate (
    .clock       (core_clock),
    .enable      (axil_phase),
    .scan_enable (scan_en),
    .gated_clock (axil_clock)
  );

  // ----------------------------------------------------------------------------
  // AXI4-Lite reset
  // ----------------------------------------------------------------------------

  logic axil_rst_n_sync;

  sync_2ff u_axil_sync (
    .clock    (axil_clock),
    .data_in  (axil_rst_n),
    .data_out (axil_rst_n_sync)
  );

  // The AXI4-Lite registers also take the joint reset from its start until
  // four cycles after it ends, which covers every edge of the open gate, so
  // the logic first acts at the second axil_clk edge after the gate closes.
  // These paths from core_clk registers are timed at the core_clk rate. The
  // ports are gated by the axil_clk synchronizer alone, which keeps a
  // core_clk path out of their 940 ps output budget.
  assign axil_reset      = !axil_rst_n_sync || joint_reset || |joint_delay;
  assign axil_port_reset = !axil_rst_n_sync;

endmodule
