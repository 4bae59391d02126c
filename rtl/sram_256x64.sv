// ==============================================================================
// sram_256x64.sv : 256 x 64 macro with its own clock gate
// ==============================================================================

module sram_256x64 (
  input  logic        clock,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clock;

  clock_gate #(
    .STRONG (1'b1)
  ) u_clock_gate (
    .clock       (clock),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clock (macro_clock)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (enable)
  );

endmodule
