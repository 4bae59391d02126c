// ==============================================================================
// gram_fill.sv : Gram fill stream, bank states and bundle availability
// ==============================================================================

module gram_fill (
  input  logic               clock,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic [191:0]       s_gram_tdata,
  input  logic [9:0]         s_gram_tuser,
  input  logic               s_gram_tvalid,
  output logic               s_gram_tready,
  input  logic               s_gram_tlast,
  input  logic               head_valid,
  input  logic               head_bank,
  input  logic [7:0]         head_fill,
  output logic               fill_valid,
  output logic               fill_bank,
  output logic               fill_group,
  output logic [7:0]         fill_address,
  output logic [191:0]       fill_data,
  output logic [1:0][1:0]    bank_state,
  output logic [1:0][52:0]   available,
  output logic               head_match,
  output logic               head_stale,
  output logic               bad_fill
);

  localparam logic [1:0] FILLABLE = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] READABLE = 2'd2;

  // ----------------------------------------------------------------------------
  // Beat acceptance
  // ----------------------------------------------------------------------------

  logic [2:0] beat_column;
  logic [5:0] beat_bundle;
  logic       beat_bank;
  logic       beat_valid_bundle;
  logic       accept;

  assign beat_column       = s_gram_tuser[2:0];
  assign beat_bundle       = s_gram_tuser[8:3];
  assign beat_bank         = s_gram_tuser[9];
  assign beat_valid_bundle = beat_bundle < 6'd53;
  assign accept            = s_gram_tvalid && s_gram_tready;
  assign bad_fill          = accept && !beat_valid_bundle;

  // TREADY rises only after the offered beat's bank is seen to take fills,
  // and falls after every beat, so a beat for a readable bank is never taken.
  // Bank states follow a beat one cycle later, from its registered copy, so
  // a last beat still on its way counts as a readable bank here.
  logic beat_taken;
  logic beat_last;
  logic closing_bank;
  logic ready;

  assign closing_bank = beat_taken && beat_last && fill_bank == beat_bank;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= s_gram_tvalid && !accept && bank_state[beat_bank] != READABLE && !closing_bank;
    end
  end

  // The synchronized reset drops TREADY on the edge at which it arrives
  assign s_gram_tready = ready && !reset;

  // ----------------------------------------------------------------------------
  // Write register
  // ----------------------------------------------------------------------------

  logic write_clock;

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (ready),
    .scan_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    fill_bank    <= beat_bank;
    fill_group   <= beat_column[0];
    fill_address <= {beat_bundle, beat_column[2:1]};
    fill_data    <= s_gram_tdata;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_taken <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      beat_taken <= accept;
      fill_valid <= accept && beat_valid_bundle;
    end
  end

  always_ff @(posedge write_clock) begin
    beat_last <= s_gram_tlast;
  end

  // ----------------------------------------------------------------------------
  // Fill numbers
  // ----------------------------------------------------------------------------

  // Fills are numbered modulo 256 from 0 after a core reset, in the order of
  // their last beats, and a readable bank keeps the number of its fill. The
  // vector at the head of the buffer names the fill that it needs. It runs
  // on a match; a fill number still to come, or one older than a readable
  // bank's, releases that bank; a completed fill that its bank no longer
  // holds makes the vector stale, and it is discarded.
  logic [7:0]      fill_count;
  logic [1:0][7:0] number;
  logic            closing;
  logic [7:0]      head_age;
  logic            head_ahead;

  assign closing    = beat_taken && beat_last;
  assign head_age   = fill_count - 8'd1 - head_fill;
  assign head_ahead = head_age[7];
  assign head_match = bank_state[head_bank] == READABLE && number[head_bank] == head_fill;
  assign head_stale = !head_ahead && !head_match;

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_count <= '0;
    end else if (closing) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Bank states
  // ----------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       beat_here;
    logic       release_here;
    logic [7:0] lead;

    // A discarded beat still counts for the state of its bank
    assign beat_here    = beat_taken && fill_bank == 1'(b);
    assign lead         = head_fill - number[b];
    assign release_here = head_valid && bank_state[b] == READABLE && (head_ahead || lead != 8'd0 && !lead[7]);

    always_ff @(posedge clock) begin
      if (beat_here && beat_last) begin
        number[b] <= fill_count;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        bank_state[b] <= FILLABLE;
      end else if (beat_here && beat_last) begin
        bank_state[b] <= READABLE;
      end else if (beat_here) begin
        bank_state[b] <= FILLING;
      end else if (release_here) begin
        bank_state[b] <= FILLABLE;
      end
    end

    always_ff @(posedge clock) begin
      if (reset || release_here) begin
        available[b] <= '0;
      end else if (beat_here && fill_valid && fill_group && fill_address[1:0] == 2'd3) begin
        available[b][fill_address[7:2]] <= 1'b1;
      end
    end
  end

endmodule
