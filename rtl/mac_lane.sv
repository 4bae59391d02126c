// ==============================================================================
// mac_lane.sv : one Gram row of the multiply-accumulate array
// ==============================================================================

module mac_lane #(
  parameter int ESTIMATE_WIDTH = 8
) (
  input  logic                           clock,
  input  logic                           reset,
  input  logic [7:0]                     row_clock,
  input  logic [23:0]                    load_entry,
  input  logic [2*ESTIMATE_WIDTH-1:0]    estimate_in,
  input  logic [2:0]                     column_in,
  output logic [2*ESTIMATE_WIDTH-1:0]    estimate,
  output logic [2:0]                     column,
  output logic [ESTIMATE_WIDTH+15:0]     sum_i,
  output logic [ESTIMATE_WIDTH+15:0]     sum_q
);

  localparam int W             = ESTIMATE_WIDTH;
  localparam int PRODUCT_WIDTH = W + 12;
  localparam int COMPLEX_WIDTH = W + 13;
  localparam int SUM_WIDTH     = W + 16;

  // ----------------------------------------------------------------------------
  // Gram row register
  // ----------------------------------------------------------------------------

  // Column j is clocked only by its own load gate
  logic [7:0][23:0] row;

  for (genvar j = 0; j < 8; j++) begin : g_column
    logic [23:0] entry;

    always_ff @(posedge row_clock[j]) begin
      entry <= load_entry;
    end

    assign row[j] = entry;
  end

  // ----------------------------------------------------------------------------
  // Operand register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      column <= '0;
    end else begin
      column <= column_in;
    end
  end

  // A one-hot copy of the column keeps the decode out of the row select
  logic [7:0] column_select;

  always_ff @(posedge clock) begin
    estimate      <= estimate_in;
    column_select <= 8'(1) << column_in;
  end

  // ----------------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------------

  logic        [23:0]              gram;
  logic signed [11:0]              gram_i;
  logic signed [11:0]              gram_q;
  logic signed [W-1:0]             estimate_i;
  logic signed [W-1:0]             estimate_q;
  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_qq;
  logic signed [PRODUCT_WIDTH-1:0] product_iq;
  logic signed [PRODUCT_WIDTH-1:0] product_qi;
  logic                            first_product;

  always_comb begin
    gram = '0;
    for (int j = 0; j < 8; j++) begin
      gram = gram | (row[j] & {24{column_select[j]}});
    end
  end

  assign gram_i     = gram[11:0];
  assign gram_q     = gram[23:12];
  assign estimate_i = estimate[W-1:0];
  assign estimate_q = estimate[2*W-1:W];

  always_ff @(posedge clock) begin
    product_ii    <= gram_i * estimate_i;
    product_qq    <= gram_q * estimate_q;
    product_iq    <= gram_i * estimate_q;
    product_qi    <= gram_q * estimate_i;
    first_product <= column_select[0];
  end

  // ----------------------------------------------------------------------------
  // Complex product
  // ----------------------------------------------------------------------------

  logic signed [COMPLEX_WIDTH-1:0] complex_i;
  logic signed [COMPLEX_WIDTH-1:0] complex_q;
  logic                            first_complex;

  always_ff @(posedge clock) begin
    complex_i     <= COMPLEX_WIDTH'(product_ii) - COMPLEX_WIDTH'(product_qq);
    complex_q     <= COMPLEX_WIDTH'(product_iq) + COMPLEX_WIDTH'(product_qi);
    first_complex <= first_product;
  end

  // ----------------------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] accumulator_i;
  logic signed [SUM_WIDTH-1:0] accumulator_q;

  always_ff @(posedge clock) begin
    if (first_complex) begin
      accumulator_i <= SUM_WIDTH'(complex_i);
      accumulator_q <= SUM_WIDTH'(complex_q);
    end else begin
      accumulator_i <= accumulator_i + SUM_WIDTH'(complex_i);
      accumulator_q <= accumulator_q + SUM_WIDTH'(complex_q);
    end
  end

  assign sum_i = accumulator_i;
  assign sum_q = accumulator_q;

endmodule
