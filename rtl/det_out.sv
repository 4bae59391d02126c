// ==============================================================================
// det_out.sv : result assembly, four-entry result buffer and output
// ==============================================================================

module det_out #(
  parameter int ESTIMATE_WIDTH = 8
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          scan_enable,
  input  logic [2*ESTIMATE_WIDTH-1:0]   broadcast_estimate,
  input  logic                          broadcast_valid,
  input  logic                          broadcast_final,
  input  logic                          broadcast_vector,
  input  logic [2:0]                    broadcast_row,
  input  logic [15:0]                   pair_modulation_a,
  input  logic [15:0]                   pair_modulation_b,
  input  logic [31:0]                   pair_snr_a,
  input  logic [31:0]                   pair_snr_b,
  input  logic                          pair_tlast_a,
  input  logic                          pair_tlast_b,
  input  logic [5:0]                    pair_bundle,
  input  logic                          pair_bank,
  input  logic                          pair_lone,
  output logic [191:0]                  m_det_tdata,
  output logic [54:0]                   m_det_tuser,
  output logic                          m_det_tvalid,
  input  logic                          m_det_tready,
  output logic                          m_det_tlast,
  output logic                          result_sent,
  output logic                          result_skipped
);

  localparam int W           = ESTIMATE_WIDTH;
  localparam int VALUE_WIDTH = 16 * W;
  localparam int TAG_WIDTH   = 56;
  localparam int ENTRY_WIDTH = VALUE_WIDTH + TAG_WIDTH;

  // ----------------------------------------------------------------------------
  // Assembly
  // ----------------------------------------------------------------------------

  // The final layer leaves the broadcast register row by row; the tags are
  // taken with row 0, before the next pair replaces the pair registers
  logic                   shift;
  logic [VALUE_WIDTH-1:0] assembly;
  logic [TAG_WIDTH-1:0]   tag;
  logic                   tag_skip;
  logic [TAG_WIDTH-1:0]   vector_tag;
  logic                   assembly_clock;

  assign shift      = broadcast_valid && broadcast_final;
  assign vector_tag = broadcast_vector ?
                      {pair_tlast_b, pair_snr_b, pair_modulation_b, pair_bank, pair_bundle} :
                      {pair_tlast_a, pair_snr_a, pair_modulation_a, pair_bank, pair_bundle};

  clock_gate u_assembly_gate (
    .clock       (clock),
    .enable      (shift),
    .scan_enable (scan_enable),
    .gated_clock (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    assembly <= {broadcast_estimate, assembly[VALUE_WIDTH-1:2*W]};
    if (broadcast_row == 3'd0) begin
      tag      <= vector_tag;
      tag_skip <= broadcast_vector && pair_lone;
    end
  end

  logic complete;

  always_ff @(posedge clock) begin
    if (reset) begin
      complete <= 1'b0;
    end else begin
      complete <= shift && broadcast_row == 3'd7;
    end
  end

  logic push;

  assign push           = complete && !tag_skip;
  assign result_skipped = complete && tag_skip;

  // ----------------------------------------------------------------------------
  // Result buffer
  // ----------------------------------------------------------------------------

  // Entry 0 drives the port; a pop moves every entry down by one
  logic [2:0]                  count;
  logic [2:0]                  kept;
  logic [3:0][ENTRY_WIDTH-1:0] entry;
  logic [ENTRY_WIDTH-1:0]      new_entry;

  assign result_sent = m_det_tvalid && m_det_tready;
  assign kept        = count - 3'(result_sent);
  assign new_entry   = {tag, assembly};

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic write_here;
    logic entry_clock;

    assign write_here = push && kept == 3'(i);

    clock_gate u_gate (
      .clock       (clock),
      .enable      (write_here || result_sent),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    logic [ENTRY_WIDTH-1:0] stored;

    if (i == 3) begin : g_last
      always_ff @(posedge entry_clock) begin
        stored <= new_entry;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clock) begin
        stored <= write_here ? new_entry : entry[i+1];
      end
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= kept + 3'(push);
    end
  end

  logic valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= kept + 3'(push) != 3'd0;
    end
  end

  // The synchronized reset drops TVALID on the edge at which it arrives
  assign m_det_tvalid = valid && !reset;

  // ----------------------------------------------------------------------------
  // Output word
  // ----------------------------------------------------------------------------

  for (genvar k = 0; k < 8; k++) begin : g_user
    logic [W-1:0] value_i;
    logic [W-1:0] value_q;

    assign value_i                 = entry[0][2*W*k+:W];
    assign value_q                 = entry[0][2*W*k+W+:W];
    assign m_det_tdata[24*k+:24]   = {{(12 - W){value_q[W-1]}}, value_q, {(12 - W){value_i[W-1]}}, value_i};
  end

  assign m_det_tuser = entry[0][VALUE_WIDTH+:55];
  assign m_det_tlast = entry[0][ENTRY_WIDTH-1];

endmodule
