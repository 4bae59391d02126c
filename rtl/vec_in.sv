// ==============================================================================
// vec_in.sv : vector input, four-entry buffer and pair formation
// ==============================================================================

module vec_in (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic [255:0] s_vec_tdata,
  input  logic         s_vec_tvalid,
  output logic         s_vec_tready,
  input  logic         s_vec_tlast,
  output logic         head_valid,
  output logic [5:0]   head_bundle,
  output logic         head_bank,
  output logic [7:0]   head_fill,
  input  logic         admit,
  input  logic         discard,
  input  logic         transfer,
  output logic [191:0] pair_y_a,
  output logic [191:0] pair_y_b,
  output logic [15:0]  pair_modulation_a,
  output logic [15:0]  pair_modulation_b,
  output logic [31:0]  pair_snr_a,
  output logic [31:0]  pair_snr_b,
  output logic         pair_tlast_a,
  output logic         pair_tlast_b,
  output logic [5:0]   pair_bundle,
  output logic         pair_bank,
  output logic         pair_lone,
  output logic         vector_accepted,
  output logic         bad_vector,
  output logic [1:0]   drop_increment
);

  localparam int ENTRY_WIDTH = 256;

  // ----------------------------------------------------------------------------
  // Arrival
  // ----------------------------------------------------------------------------

  logic [5:0]             arrival_bundle;
  logic                   arrival_bank;
  logic [7:0]             arrival_fill;
  logic                   arrival_valid_bundle;
  logic [ENTRY_WIDTH-1:0] arrival_entry;

  assign arrival_bundle       = s_vec_tdata[197:192];
  assign arrival_bank         = s_vec_tdata[198];
  assign arrival_fill         = s_vec_tdata[206:199];
  assign arrival_valid_bundle = arrival_bundle < 6'd53;
  assign arrival_entry        = {arrival_fill, s_vec_tlast, s_vec_tdata[255:208], s_vec_tdata[198:0]};
  assign vector_accepted      = s_vec_tvalid && s_vec_tready;
  assign bad_vector           = vector_accepted && !arrival_valid_bundle;

  // ----------------------------------------------------------------------------
  // Pair formation
  // ----------------------------------------------------------------------------

  // The newest stored vector stays open for a partner until it has TLAST or
  // another vector arrives; a discarded vector also closes it
  logic       push;
  logic       newest_open;
  logic [5:0] newest_bundle;
  logic       newest_bank;
  logic [7:0] newest_fill;
  logic       arrival_partner;

  assign push            = vector_accepted && arrival_valid_bundle;
  assign arrival_partner = newest_open && newest_bundle == arrival_bundle && newest_bank == arrival_bank &&
                           newest_fill == arrival_fill;

  always_ff @(posedge clock) begin
    if (reset) begin
      newest_open <= 1'b0;
    end else if (push) begin
      newest_open <= !arrival_partner && !s_vec_tlast;
    end else if (vector_accepted) begin
      newest_open <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (push) begin
      newest_bundle <= arrival_bundle;
      newest_bank   <= arrival_bank;
      newest_fill   <= arrival_fill;
    end
  end

  // ----------------------------------------------------------------------------
  // Buffer
  // ----------------------------------------------------------------------------

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [1:0] pop_count;
  logic [2:0] next_count;

  logic [3:0][ENTRY_WIDTH-1:0] entry;
  logic [3:0]                  entry_partner;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clock;

    // Written on every accepted beat at the write pointer; a discarded
    // vector leaves the pointer, so its entry is simply written again
    clock_gate u_gate (
      .clock       (clock),
      .enable      (vector_accepted && write_pointer == 2'(i)),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    logic [ENTRY_WIDTH-1:0] stored;
    logic                   stored_partner;

    always_ff @(posedge entry_clock) begin
      stored         <= arrival_entry;
      stored_partner <= arrival_partner;
    end

    assign entry[i]         = stored;
    assign entry_partner[i] = stored_partner;
  end

  assign next_count = count + 3'(push) - 3'(pop_count);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + pop_count;
      count         <= next_count;
    end
  end

  // The synchronized reset drops TREADY on the edge at which it arrives
  logic ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= next_count != 3'd4;
    end
  end

  assign s_vec_tready = ready && !reset;

  // ----------------------------------------------------------------------------
  // Head pair
  // ----------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] partner_entry;
  logic                   head_pair;
  logic                   head_closed;
  logic                   head_taken;

  assign head_entry    = entry[read_pointer];
  assign partner_entry = entry[read_pointer+2'd1];
  assign head_bundle   = head_entry[197:192];
  assign head_bank     = head_entry[198];
  assign head_fill     = head_entry[255:248];
  assign head_pair     = count >= 3'd2 && entry_partner[read_pointer+2'd1];
  assign head_closed   = count >= 3'd2 || count == 3'd1 && !newest_open;
  assign head_valid    = head_closed && !head_taken;
  assign pop_count     = transfer || discard ? (head_pair ? 2'd2 : 2'd1) : 2'd0;
  assign drop_increment = 2'(bad_vector) + (discard ? pop_count : 2'd0);

  // An admitted pair stays at the head until the array takes its words
  always_ff @(posedge clock) begin
    if (reset) begin
      head_taken <= 1'b0;
    end else if (admit) begin
      head_taken <= 1'b1;
    end else if (transfer) begin
      head_taken <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Pair registers
  // ----------------------------------------------------------------------------

  logic pair_clock;

  clock_gate u_pair_gate (
    .clock       (clock),
    .enable      (transfer),
    .scan_enable (scan_enable),
    .gated_clock (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_y_a          <= head_entry[191:0];
    pair_y_b          <= partner_entry[191:0];
    pair_bundle       <= head_entry[197:192];
    pair_bank         <= head_entry[198];
    pair_modulation_a <= head_entry[214:199];
    pair_modulation_b <= partner_entry[214:199];
    pair_snr_a        <= head_entry[246:215];
    pair_snr_b        <= partner_entry[246:215];
    pair_tlast_a      <= head_entry[247];
    pair_tlast_b      <= partner_entry[247];
    pair_lone         <= !head_pair;
  end

endmodule
