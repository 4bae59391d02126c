// ==============================================================================
// sequencer.sv : pair admission, Gram load timing, step counters, credits
// ==============================================================================

module sequencer (
  input  logic             clock,
  input  logic             reset,
  input  logic             head_valid,
  input  logic [5:0]       head_bundle,
  input  logic             head_bank,
  input  logic             head_match,
  input  logic             head_stale,
  input  logic [1:0][52:0] available,
  input  logic             result_sent,
  input  logic             result_skipped,
  output logic             admit,
  output logic             discard,
  output logic             transfer,
  output logic             load_valid,
  output logic             load_bank,
  output logic [5:0]       load_bundle,
  output logic [2:0]       load_column,
  output logic [2:0]       lane_column,
  output logic             update_active,
  output logic [6:0]       update_step
);

  // Offsets from the admission cycle D; the pair starts at s = D + 5
  localparam int LANE_START   = 3;
  localparam int UPDATE_START = 14;
  localparam int LAST_STEP    = 95;
  localparam int NEXT_ADMIT   = 92;

  // ----------------------------------------------------------------------------
  // Admission
  // ----------------------------------------------------------------------------

  logic                    head_available;
  logic                    credits_free;
  logic                    array_free;
  logic [UPDATE_START-1:0] start;
  logic [2:0]              outstanding;
  logic                    lane_active;
  logic [6:0]              lane_step;

  assign head_available = available[head_bank][head_bundle];
  assign credits_free   = outstanding <= 3'd2;
  assign array_free     = start[LANE_START-1:0] == '0 && (!lane_active || lane_step >= 7'(NEXT_ADMIT));
  assign discard        = head_valid && (head_stale || head_match && !head_available);
  assign admit          = head_valid && head_match && head_available && credits_free && array_free;
  assign transfer       = start[UPDATE_START-1];

  always_ff @(posedge clock) begin
    if (reset) begin
      start <= '0;
    end else begin
      start <= {start[UPDATE_START-2:0], admit};
    end
  end

  // ----------------------------------------------------------------------------
  // Result credits
  // ----------------------------------------------------------------------------

  // Every pair takes two entries of the result buffer at admission; a lone
  // vector gives its second one back when its B slot would have been written
  always_ff @(posedge clock) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (admit ? 3'd2 : 3'd0) - 3'(result_sent) - 3'(result_skipped);
    end
  end

  // ----------------------------------------------------------------------------
  // Gram load
  // ----------------------------------------------------------------------------

  // Column j is read at D + 1 + j and reaches the row registers at s - 1 + j
  always_ff @(posedge clock) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else if (admit) begin
      load_valid <= 1'b1;
    end else if (load_column == 3'd7) begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (admit) begin
      load_column <= '0;
      load_bank   <= head_bank;
      load_bundle <= head_bundle;
    end else begin
      load_column <= load_column + 3'(load_valid);
    end
  end

  // ----------------------------------------------------------------------------
  // Lane step
  // ----------------------------------------------------------------------------

  // Holds step c in cycle s - 1 + c, when lane 0's operand for step c is loaded
  always_ff @(posedge clock) begin
    if (reset) begin
      lane_active <= 1'b0;
    end else if (start[LANE_START-1]) begin
      lane_active <= 1'b1;
    end else if (lane_step == 7'(LAST_STEP)) begin
      lane_active <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start[LANE_START-1]) begin
      lane_step <= '0;
    end else begin
      lane_step <= lane_step + 7'(lane_active);
    end
  end

  assign lane_column = lane_active ? lane_step[2:0] : 3'd0;

  // ----------------------------------------------------------------------------
  // Update step
  // ----------------------------------------------------------------------------

  // Holds step c in cycle s + 10 + c, when row c reaches the accumulator select
  always_ff @(posedge clock) begin
    if (reset) begin
      update_active <= 1'b0;
    end else if (transfer) begin
      update_active <= 1'b1;
    end else if (update_step == 7'(LAST_STEP)) begin
      update_active <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (transfer) begin
      update_step <= '0;
    end else begin
      update_step <= update_step + 7'(update_active);
    end
  end

endmodule
