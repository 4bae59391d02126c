// ==============================================================================
// projector.sv : piecewise-linear projector of one estimate part
// ==============================================================================

module projector #(
  parameter int ESTIMATE_WIDTH = 8
) (
  input  logic                        negative,
  input  logic [ESTIMATE_WIDTH+6:0]   magnitude,
  input  logic [ESTIMATE_WIDTH+7:0]   distance_1,
  input  logic [ESTIMATE_WIDTH+7:0]   distance_2,
  input  logic [19:8]                 slopes,
  input  logic [51:36]                offsets,
  output logic [ESTIMATE_WIDTH-1:0]   projected
);

  localparam int W             = ESTIMATE_WIDTH;
  localparam int U_WIDTH       = W + 7;
  localparam int SEGMENT_WIDTH = W + 12;
  localparam int LIMIT         = 2 ** (W - 1) - 1;

  logic [3:0] slope_0;
  logic [3:0] slope_1;
  logic [3:0] slope_2;
  logic [7:0] offset_1;
  logic [7:0] offset_2;

  assign slope_0  = slopes[11:8];
  assign slope_1  = slopes[15:12];
  assign slope_2  = slopes[19:16];
  assign offset_1 = offsets[43:36];
  assign offset_2 = offsets[51:44];

  // Segments
  logic                     below_1;
  logic                     below_2;
  logic [SEGMENT_WIDTH-1:0] segment_0;
  logic [SEGMENT_WIDTH-1:0] segment_1;
  logic [SEGMENT_WIDTH-1:0] segment_2;
  logic [SEGMENT_WIDTH-4:0] value;

  // A distance is only used when it is not negative, so its low bits suffice
  assign below_1   = distance_1[W+7];
  assign below_2   = distance_2[W+7];
  assign segment_0 = SEGMENT_WIDTH'(slope_0) * SEGMENT_WIDTH'(magnitude);
  assign segment_1 = SEGMENT_WIDTH'(slope_1) * SEGMENT_WIDTH'(distance_1[U_WIDTH-1:0]) + (SEGMENT_WIDTH'(offset_1) << 3);
  assign segment_2 = SEGMENT_WIDTH'(slope_2) * SEGMENT_WIDTH'(distance_2[U_WIDTH-1:0]) + (SEGMENT_WIDTH'(offset_2) << 3);

  always_comb begin
    if (below_1) begin
      value = segment_0[SEGMENT_WIDTH-1:3];
    end else if (below_2) begin
      value = segment_1[SEGMENT_WIDTH-1:3];
    end else begin
      value = segment_2[SEGMENT_WIDTH-1:3];
    end
  end

  // Limit and sign
  logic [W-2:0] limited;

  assign limited   = value > (SEGMENT_WIDTH - 3)'(LIMIT) ? (W - 1)'(LIMIT) : value[W-2:0];
  assign projected = negative ? W'(-signed'({1'b0, limited})) : {1'b0, limited};

endmodule
