// ==============================================================================
// fakeram_256x128.sv : behavioural model of the 256 x 128 macro
// ==============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Write replaces the word, read returns the old one
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      // An edge with ce_in low spoils the output, so that logic relying on a
      // held read fails in four states. Verilator makes the x a random value.
      rd_out <= 'x;
    end
  end

endmodule
