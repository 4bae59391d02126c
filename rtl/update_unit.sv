// ==============================================================================
// update_unit.sv : residual, step, estimate add, projector and broadcast
// ==============================================================================

module update_unit #(
  parameter int ESTIMATE_WIDTH = 8
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          update_active,
  input  logic [6:0]                    update_step,
  input  logic [191:0]                  pair_y_a,
  input  logic [191:0]                  pair_y_b,
  input  logic [15:0]                   pair_modulation_a,
  input  logic [15:0]                   pair_modulation_b,
  input  logic [31:0]                   pair_snr_a,
  input  logic [31:0]                   pair_snr_b,
  input  logic [ESTIMATE_WIDTH+15:0]    selected_sum_i,
  input  logic [ESTIMATE_WIDTH+15:0]    selected_sum_q,
  input  logic [2*ESTIMATE_WIDTH-1:0]   tap_estimate,
  input  logic [63:0]                   weight_word,
  output logic                          weight_read,
  output logic                          weight_macro,
  output logic [7:0]                    weight_address,
  output logic [2*ESTIMATE_WIDTH-1:0]   broadcast_estimate,
  output logic                          broadcast_valid,
  output logic                          broadcast_final,
  output logic                          broadcast_vector,
  output logic [2:0]                    broadcast_row
);

  localparam int W              = ESTIMATE_WIDTH;
  localparam int SUM_WIDTH      = W + 16;
  localparam int RESIDUAL_WIDTH = W + 17;
  localparam int SCALED_WIDTH   = W + 7;
  localparam int ERROR_WIDTH    = W + 4;
  localparam int STEP_WIDTH     = W + 14;
  localparam int Z_WIDTH        = W + 7;
  localparam int DISTANCE_WIDTH = W + 8;

  // ----------------------------------------------------------------------------
  // Row selection (stage 4)
  // ----------------------------------------------------------------------------

  logic [2:0]  layer;
  logic        vector;
  logic [2:0]  row;
  logic [1:0]  modulation;
  logic [3:0]  snr;
  logic [23:0] y_selected;

  assign layer      = update_step[6:4];
  assign vector     = update_step[3];
  assign row        = update_step[2:0];
  assign modulation = vector ? pair_modulation_b[2*row+:2] : pair_modulation_a[2*row+:2];
  assign snr        = vector ? pair_snr_b[4*row+:4] : pair_snr_a[4*row+:4];
  assign y_selected = vector ? pair_y_b[24*row+:24] : pair_y_a[24*row+:24];

  // Weight word of this row, read in the same cycle
  assign weight_read    = update_active;
  assign weight_macro   = layer[0];
  assign weight_address = {modulation, snr, layer[2:1]};

  logic        valid_4;
  logic        final_4;
  logic        vector_4;
  logic [2:0]  row_4;
  logic [23:0] y_4;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= update_active;
    end
  end

  always_ff @(posedge clock) begin
    final_4  <= layer == 3'd5;
    vector_4 <= vector;
    row_4    <= row;
    y_4      <= y_selected;
  end

  // ----------------------------------------------------------------------------
  // Residual, scaled and saturated (stage 5)
  // ----------------------------------------------------------------------------

  logic signed [11:0]             y_i;
  logic signed [11:0]             y_q;
  logic signed [SUM_WIDTH-1:0]    sum_i;
  logic signed [SUM_WIDTH-1:0]    sum_q;
  logic signed [RESIDUAL_WIDTH-1:0] residual_i;
  logic signed [RESIDUAL_WIDTH-1:0] residual_q;
  logic        [SCALED_WIDTH-1:0] scaled_i;
  logic        [SCALED_WIDTH-1:0] scaled_q;
  logic        [ERROR_WIDTH-1:0]  saturated_i;
  logic        [ERROR_WIDTH-1:0]  saturated_q;

  assign y_i        = y_4[11:0];
  assign y_q        = y_4[23:12];
  assign sum_i      = selected_sum_i;
  assign sum_q      = selected_sum_q;
  assign residual_i = (RESIDUAL_WIDTH'(y_i) <<< (W - 1)) - RESIDUAL_WIDTH'(sum_i);
  assign residual_q = (RESIDUAL_WIDTH'(y_q) <<< (W - 1)) - RESIDUAL_WIDTH'(sum_q);
  assign scaled_i   = residual_i[RESIDUAL_WIDTH-1:10];
  assign scaled_q   = residual_q[RESIDUAL_WIDTH-1:10];

  saturate #(
    .IN_WIDTH  (SCALED_WIDTH),
    .OUT_WIDTH (ERROR_WIDTH)
  ) u_saturate_i (
    .value     (scaled_i),
    .saturated (saturated_i)
  );

  saturate #(
    .IN_WIDTH  (SCALED_WIDTH),
    .OUT_WIDTH (ERROR_WIDTH)
  ) u_saturate_q (
    .value     (scaled_q),
    .saturated (saturated_q)
  );

  logic                         valid_5;
  logic                         final_5;
  logic                         vector_5;
  logic [2:0]                   row_5;
  logic signed [ERROR_WIDTH-1:0] error_i;
  logic signed [ERROR_WIDTH-1:0] error_q;
  logic [51:0]                  weight_5;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  // Beta in bits [63:52] is not used by this revision
  always_ff @(posedge clock) begin
    final_5  <= final_4;
    vector_5 <= vector_4;
    row_5    <= row_4;
    error_i  <= saturated_i;
    error_q  <= saturated_q;
    weight_5 <= weight_word[51:0];
  end

  // ----------------------------------------------------------------------------
  // Estimate chain tap
  // ----------------------------------------------------------------------------

  // Lane 7 holds x[k] seven cycles after lane 0; five more stages bring it
  // to the step stage of row k
  logic [4:0][2*W-1:0] tap;

  always_ff @(posedge clock) begin
    tap <= {tap[3:0], tap_estimate};
  end

  // ----------------------------------------------------------------------------
  // Step product and estimate add (stage 6)
  // ----------------------------------------------------------------------------

  // z = x + ((mu e) >> 7) is taken as (mu e + (x << 7)) >> 7, which is exact
  // and lets the addend join the product's adder tree
  logic        [7:0]             mu;
  logic signed [W-1:0]           x_i;
  logic signed [W-1:0]           x_q;
  logic signed [STEP_WIDTH-1:0]  step_i;
  logic signed [STEP_WIDTH-1:0]  step_q;

  assign mu     = weight_5[7:0];
  assign x_i    = tap[4][W-1:0];
  assign x_q    = tap[4][2*W-1:W];
  assign step_i = signed'({1'b0, mu}) * error_i + (STEP_WIDTH'(x_i) <<< 7);
  assign step_q = signed'({1'b0, mu}) * error_q + (STEP_WIDTH'(x_q) <<< 7);

  logic                      valid_6;
  logic                      final_6;
  logic                      vector_6;
  logic [2:0]                row_6;
  logic signed [Z_WIDTH-1:0] z_i;
  logic signed [Z_WIDTH-1:0] z_q;
  logic [51:8]               weight_6;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clock) begin
    final_6  <= final_5;
    vector_6 <= vector_5;
    row_6    <= row_5;
    z_i      <= step_i[STEP_WIDTH-1:7];
    z_q      <= step_q[STEP_WIDTH-1:7];
    weight_6 <= weight_5[51:8];
  end

  // ----------------------------------------------------------------------------
  // Magnitude and knot distances (stage 7)
  // ----------------------------------------------------------------------------

  logic [7:0]                 knot_1;
  logic [7:0]                 knot_2;
  logic                       negative_i;
  logic                       negative_q;
  logic [Z_WIDTH-1:0]         magnitude_i;
  logic [Z_WIDTH-1:0]         magnitude_q;

  assign knot_1      = weight_6[27:20];
  assign knot_2      = weight_6[35:28];
  assign negative_i  = z_i[Z_WIDTH-1];
  assign negative_q  = z_q[Z_WIDTH-1];
  assign magnitude_i = negative_i ? Z_WIDTH'(-z_i) : Z_WIDTH'(z_i);
  assign magnitude_q = negative_q ? Z_WIDTH'(-z_q) : Z_WIDTH'(z_q);

  logic                       valid_7;
  logic                       final_7;
  logic                       vector_7;
  logic [2:0]                 row_7;
  logic                       sign_i;
  logic                       sign_q;
  logic [Z_WIDTH-1:0]         u_i;
  logic [Z_WIDTH-1:0]         u_q;
  logic [DISTANCE_WIDTH-1:0]  distance_1_i;
  logic [DISTANCE_WIDTH-1:0]  distance_1_q;
  logic [DISTANCE_WIDTH-1:0]  distance_2_i;
  logic [DISTANCE_WIDTH-1:0]  distance_2_q;
  logic [19:8]                slope_7;
  logic [51:36]               offset_7;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge clock) begin
    final_7      <= final_6;
    vector_7     <= vector_6;
    row_7        <= row_6;
    sign_i       <= negative_i;
    sign_q       <= negative_q;
    u_i          <= magnitude_i;
    u_q          <= magnitude_q;
    distance_1_i <= DISTANCE_WIDTH'(magnitude_i) - DISTANCE_WIDTH'(knot_1);
    distance_1_q <= DISTANCE_WIDTH'(magnitude_q) - DISTANCE_WIDTH'(knot_1);
    distance_2_i <= DISTANCE_WIDTH'(magnitude_i) - DISTANCE_WIDTH'(knot_2);
    distance_2_q <= DISTANCE_WIDTH'(magnitude_q) - DISTANCE_WIDTH'(knot_2);
    slope_7      <= weight_6[19:8];
    offset_7     <= weight_6[51:36];
  end

  // ----------------------------------------------------------------------------
  // Projector into the broadcast register (stage 8)
  // ----------------------------------------------------------------------------

  logic [W-1:0] projected_i;
  logic [W-1:0] projected_q;

  projector #(
    .ESTIMATE_WIDTH (W)
  ) u_projector_i (
    .negative   (sign_i),
    .magnitude  (u_i),
    .distance_1 (distance_1_i),
    .distance_2 (distance_2_i),
    .slopes     (slope_7),
    .offsets    (offset_7),
    .projected  (projected_i)
  );

  projector #(
    .ESTIMATE_WIDTH (W)
  ) u_projector_q (
    .negative   (sign_q),
    .magnitude  (u_q),
    .distance_1 (distance_1_q),
    .distance_2 (distance_2_q),
    .slopes     (slope_7),
    .offsets    (offset_7),
    .projected  (projected_q)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= valid_7;
    end
  end

  always_ff @(posedge clock) begin
    broadcast_final    <= final_7;
    broadcast_vector   <= vector_7;
    broadcast_row      <= row_7;
    broadcast_estimate <= {projected_q, projected_i};
  end

endmodule
