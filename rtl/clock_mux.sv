// ==============================================================================
// clock_mux.sv : scan clock multiplexer from logic cells
// ==============================================================================

module clock_mux (
  input  logic core_clock,
  input  logic scan_clock,
  input  logic scan_enable,
  output logic clock
);

  logic scan_disable;

  INVx1_ASAP7_75t_R u_select_inverter (
    .Y (scan_disable),
    .A (scan_enable)
  );

  AO22x2_ASAP7_75t_R u_select (
    .Y  (clock),
    .A1 (core_clock),
    .A2 (scan_disable),
    .B1 (scan_clock),
    .B2 (scan_enable)
  );

endmodule
