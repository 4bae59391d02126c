// ==============================================================================
// mac_array.sv : eight multiply-accumulate lanes and the accumulator select
// ==============================================================================

module mac_array #(
  parameter int ESTIMATE_WIDTH = 8
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          scan_enable,
  input  logic [7:0]                    load_column_enable,
  input  logic [191:0]                  load_data,
  input  logic [2*ESTIMATE_WIDTH-1:0]   broadcast_estimate,
  input  logic                          broadcast_valid,
  input  logic                          broadcast_final,
  input  logic [2:0]                    broadcast_row,
  input  logic [2:0]                    lane_column,
  input  logic [2:0]                    select_row,
  output logic [2*ESTIMATE_WIDTH-1:0]   tap_estimate,
  output logic [ESTIMATE_WIDTH+15:0]    selected_sum_i,
  output logic [ESTIMATE_WIDTH+15:0]    selected_sum_q
);

  localparam int W         = ESTIMATE_WIDTH;
  localparam int SUM_WIDTH = W + 16;

  // ----------------------------------------------------------------------------
  // Row load gates
  // ----------------------------------------------------------------------------

  logic [7:0] row_clock;

  for (genvar j = 0; j < 8; j++) begin : g_row_gate
    clock_gate u_gate (
      .clock       (clock),
      .enable      (load_column_enable[j]),
      .scan_enable (scan_enable),
      .gated_clock (row_clock[j])
    );
  end

  // ----------------------------------------------------------------------------
  // Estimate chain input
  // ----------------------------------------------------------------------------

  // Layer 0 and idle cycles feed zeros; the last layer leaves for the result
  logic                 use_broadcast;
  logic [2*W-1:0]       chain_in_estimate;
  logic [2:0]           chain_in_column;

  assign use_broadcast     = broadcast_valid && !broadcast_final;
  assign chain_in_estimate = use_broadcast ? broadcast_estimate : '0;
  assign chain_in_column   = use_broadcast ? broadcast_row : lane_column;

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  logic [7:0][2*W-1:0]       chain_estimate;
  logic [7:0][2:0]           chain_column;
  logic [7:0][SUM_WIDTH-1:0] lane_sum_i;
  logic [7:0][SUM_WIDTH-1:0] lane_sum_q;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [2*W-1:0] estimate_in;
    logic [2:0]     column_in;

    if (k == 0) begin : g_first
      assign estimate_in = chain_in_estimate;
      assign column_in   = chain_in_column;
    end else begin : g_next
      assign estimate_in = chain_estimate[k-1];
      assign column_in   = chain_column[k-1];
    end

    mac_lane #(
      .ESTIMATE_WIDTH (W)
    ) u_lane (
      .clock       (clock),
      .reset       (reset),
      .row_clock   (row_clock),
      .load_entry  (load_data[24*k+:24]),
      .estimate_in (estimate_in),
      .column_in   (column_in),
      .estimate    (chain_estimate[k]),
      .column      (chain_column[k]),
      .sum_i       (lane_sum_i[k]),
      .sum_q       (lane_sum_q[k])
    );
  end

  assign tap_estimate = chain_estimate[7];

  // ----------------------------------------------------------------------------
  // Accumulator select
  // ----------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    selected_sum_i <= lane_sum_i[select_row];
    selected_sum_q <= lane_sum_q[select_row];
  end

  // ----------------------------------------------------------------------------
  // Update loop latency
  // ----------------------------------------------------------------------------

  // Lane k holding column 7 is the last operand of its row. The row's update
  // must be in the broadcast register 8 edges later and in lane 0 one edge
  // after that, unless it is the final layer. A reset is at least 8 cycles
  // long, so one that meets the window shows at its first or last sample,
  // and an unknown reset counts as a reset.
  for (genvar k = 0; k < 8; k++) begin : g_loop_check
    loop_to_broadcast : assert property (
      @(posedge clock) disable iff (reset !== 1'b0)
      $past(chain_column[k] == 3'd7 && !reset, 8) && !$past(reset) |->
        broadcast_valid && broadcast_row == 3'(k)
    );

    loop_to_lane : assert property (
      @(posedge clock) disable iff (reset !== 1'b0)
      $past(chain_column[k] == 3'd7 && !reset, 9) && !$past(reset || broadcast_final) |->
        chain_column[0] == 3'(k) && chain_estimate[0] == $past(broadcast_estimate)
    );
  end

endmodule
