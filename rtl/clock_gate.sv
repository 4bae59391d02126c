// ==============================================================================
// clock_gate.sv : integrated clock gate from the kit
// ==============================================================================

module clock_gate #(
  parameter bit STRONG = 1'b0
) (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  // SRAM clock pins
  if (STRONG) begin : g_strong
    ICGx8DC_ASAP7_75t_R u_cell (
      .GCLK (gated_clock),
      .ENA  (enable),
      .SE   (scan_enable),
      .CLK  (clock)
    );
  end else begin : g_normal
    ICGx1_ASAP7_75t_R u_cell (
      .GCLK (gated_clock),
      .ENA  (enable),
      .SE   (scan_enable),
      .CLK  (clock)
    );
  end

endmodule
