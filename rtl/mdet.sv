// ==============================================================================
// mdet.sv : eight-user projected-gradient MIMO uplink detector
// ==============================================================================

module mdet #(
  parameter int ESTIMATE_WIDTH = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,
  output logic         axil_phase,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [255:0] s_vec_tdata,
  input  logic         s_vec_tvalid,
  output logic         s_vec_tready,
  input  logic         s_vec_tlast,
  input  logic [191:0] s_gram_tdata,
  input  logic [9:0]   s_gram_tuser,
  input  logic         s_gram_tvalid,
  output logic         s_gram_tready,
  input  logic         s_gram_tlast,
  output logic [191:0] m_det_tdata,
  output logic [54:0]  m_det_tuser,
  output logic         m_det_tvalid,
  input  logic         m_det_tready,
  output logic         m_det_tlast,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  localparam int W = ESTIMATE_WIDTH;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic core_clock;
  logic axil_clock;
  logic core_reset;
  logic axil_reset;
  logic axil_port_reset;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .axil_rst_n      (axil_rst_n),
    .core_clock      (core_clock),
    .axil_clock      (axil_clock),
    .axil_phase      (axil_phase),
    .core_reset      (core_reset),
    .axil_reset      (axil_reset),
    .axil_port_reset (axil_port_reset)
  );

  // ----------------------------------------------------------------------------
  // Vector input
  // ----------------------------------------------------------------------------

  logic         head_valid;
  logic [5:0]   head_bundle;
  logic         head_bank;
  logic [7:0]   head_fill;
  logic         admit;
  logic         discard;
  logic         transfer;
  logic [191:0] pair_y_a;
  logic [191:0] pair_y_b;
  logic [15:0]  pair_modulation_a;
  logic [15:0]  pair_modulation_b;
  logic [31:0]  pair_snr_a;
  logic [31:0]  pair_snr_b;
  logic         pair_tlast_a;
  logic         pair_tlast_b;
  logic [5:0]   pair_bundle;
  logic         pair_bank;
  logic         pair_lone;
  logic         vector_accepted;
  logic         bad_vector;
  logic [1:0]   drop_increment;

  vec_in u_vec_in (
    .clock             (core_clock),
    .reset             (core_reset),
    .scan_enable       (scan_en),
    .s_vec_tdata       (s_vec_tdata),
    .s_vec_tvalid      (s_vec_tvalid),
    .s_vec_tready      (s_vec_tready),
    .s_vec_tlast       (s_vec_tlast),
    .head_valid        (head_valid),
    .head_bundle       (head_bundle),
    .head_bank         (head_bank),
    .head_fill         (head_fill),
    .admit             (admit),
    .discard           (discard),
    .transfer          (transfer),
    .pair_y_a          (pair_y_a),
    .pair_y_b          (pair_y_b),
    .pair_modulation_a (pair_modulation_a),
    .pair_modulation_b (pair_modulation_b),
    .pair_snr_a        (pair_snr_a),
    .pair_snr_b        (pair_snr_b),
    .pair_tlast_a      (pair_tlast_a),
    .pair_tlast_b      (pair_tlast_b),
    .pair_bundle       (pair_bundle),
    .pair_bank         (pair_bank),
    .pair_lone         (pair_lone),
    .vector_accepted   (vector_accepted),
    .bad_vector        (bad_vector),
    .drop_increment    (drop_increment)
  );

  // ----------------------------------------------------------------------------
  // Gram fill and store
  // ----------------------------------------------------------------------------

  logic             fill_valid;
  logic             fill_bank;
  logic             fill_group;
  logic [7:0]       fill_address;
  logic [191:0]     fill_data;
  logic [1:0][1:0]  bank_state;
  logic [1:0][52:0] available;
  logic             head_match;
  logic             head_stale;
  logic             bad_fill;
  logic             load_valid;
  logic             load_bank;
  logic [5:0]       load_bundle;
  logic [2:0]       load_column;
  logic [191:0]     load_data;
  logic [7:0]       load_column_enable;

  gram_fill u_gram_fill (
    .clock         (core_clock),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .s_gram_tdata  (s_gram_tdata),
    .s_gram_tuser  (s_gram_tuser),
    .s_gram_tvalid (s_gram_tvalid),
    .s_gram_tready (s_gram_tready),
    .s_gram_tlast  (s_gram_tlast),
    .head_valid    (head_valid),
    .head_bank     (head_bank),
    .head_fill     (head_fill),
    .fill_valid    (fill_valid),
    .fill_bank     (fill_bank),
    .fill_group    (fill_group),
    .fill_address  (fill_address),
    .fill_data     (fill_data),
    .bank_state    (bank_state),
    .available     (available),
    .head_match    (head_match),
    .head_stale    (head_stale),
    .bad_fill      (bad_fill)
  );

  gram_store u_gram_store (
    .clock              (core_clock),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .fill_valid         (fill_valid),
    .fill_bank          (fill_bank),
    .fill_group         (fill_group),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_bundle        (load_bundle),
    .load_column        (load_column),
    .load_data          (load_data),
    .load_column_enable (load_column_enable)
  );

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  logic       result_sent;
  logic       result_skipped;
  logic [2:0] lane_column;
  logic       update_active;
  logic [6:0] update_step;

  sequencer u_sequencer (
    .clock          (core_clock),
    .reset          (core_reset),
    .head_valid     (head_valid),
    .head_bundle    (head_bundle),
    .head_bank      (head_bank),
    .head_match     (head_match),
    .head_stale     (head_stale),
    .available      (available),
    .result_sent    (result_sent),
    .result_skipped (result_skipped),
    .admit          (admit),
    .discard        (discard),
    .transfer       (transfer),
    .load_valid     (load_valid),
    .load_bank      (load_bank),
    .load_bundle    (load_bundle),
    .load_column    (load_column),
    .lane_column    (lane_column),
    .update_active  (update_active),
    .update_step    (update_step)
  );

  // ----------------------------------------------------------------------------
  // Array and update
  // ----------------------------------------------------------------------------

  logic [2*W-1:0] broadcast_estimate;
  logic           broadcast_valid;
  logic           broadcast_final;
  logic           broadcast_vector;
  logic [2:0]     broadcast_row;
  logic [2*W-1:0] tap_estimate;
  logic [W+15:0]  selected_sum_i;
  logic [W+15:0]  selected_sum_q;

  mac_array #(
    .ESTIMATE_WIDTH (W)
  ) u_mac_array (
    .clock              (core_clock),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .load_column_enable (load_column_enable),
    .load_data          (load_data),
    .broadcast_estimate (broadcast_estimate),
    .broadcast_valid    (broadcast_valid),
    .broadcast_final    (broadcast_final),
    .broadcast_row      (broadcast_row),
    .lane_column        (lane_column),
    .select_row         (update_step[2:0]),
    .tap_estimate       (tap_estimate),
    .selected_sum_i     (selected_sum_i),
    .selected_sum_q     (selected_sum_q)
  );

  logic        weight_read;
  logic        weight_macro;
  logic [7:0]  weight_address;
  logic [63:0] weight_word;

  update_unit #(
    .ESTIMATE_WIDTH (W)
  ) u_update_unit (
    .clock              (core_clock),
    .reset              (core_reset),
    .update_active      (update_active),
    .update_step        (update_step),
    .pair_y_a           (pair_y_a),
    .pair_y_b           (pair_y_b),
    .pair_modulation_a  (pair_modulation_a),
    .pair_modulation_b  (pair_modulation_b),
    .pair_snr_a         (pair_snr_a),
    .pair_snr_b         (pair_snr_b),
    .selected_sum_i     (selected_sum_i),
    .selected_sum_q     (selected_sum_q),
    .tap_estimate       (tap_estimate),
    .weight_word        (weight_word),
    .weight_read        (weight_read),
    .weight_macro       (weight_macro),
    .weight_address     (weight_address),
    .broadcast_estimate (broadcast_estimate),
    .broadcast_valid    (broadcast_valid),
    .broadcast_final    (broadcast_final),
    .broadcast_vector   (broadcast_vector),
    .broadcast_row      (broadcast_row)
  );

  // ----------------------------------------------------------------------------
  // Weight store
  // ----------------------------------------------------------------------------

  logic        access_request;
  logic        access_write;
  logic [8:0]  access_index;
  logic [63:0] access_data;
  logic        access_done;
  logic [63:0] access_word;

  weight_store u_weight_store (
    .clock          (core_clock),
    .reset          (core_reset),
    .scan_enable    (scan_en),
    .update_read    (weight_read),
    .update_macro   (weight_macro),
    .update_address (weight_address),
    .update_word    (weight_word),
    .access_request (access_request),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_data    (access_data),
    .access_done    (access_done),
    .access_word    (access_word)
  );

  // ----------------------------------------------------------------------------
  // Result output
  // ----------------------------------------------------------------------------

  det_out #(
    .ESTIMATE_WIDTH (W)
  ) u_det_out (
    .clock              (core_clock),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .broadcast_estimate (broadcast_estimate),
    .broadcast_valid    (broadcast_valid),
    .broadcast_final    (broadcast_final),
    .broadcast_vector   (broadcast_vector),
    .broadcast_row      (broadcast_row),
    .pair_modulation_a  (pair_modulation_a),
    .pair_modulation_b  (pair_modulation_b),
    .pair_snr_a         (pair_snr_a),
    .pair_snr_b         (pair_snr_b),
    .pair_tlast_a       (pair_tlast_a),
    .pair_tlast_b       (pair_tlast_b),
    .pair_bundle        (pair_bundle),
    .pair_bank          (pair_bank),
    .pair_lone          (pair_lone),
    .m_det_tdata        (m_det_tdata),
    .m_det_tuser        (m_det_tuser),
    .m_det_tvalid       (m_det_tvalid),
    .m_det_tready       (m_det_tready),
    .m_det_tlast        (m_det_tlast),
    .result_sent        (result_sent),
    .result_skipped     (result_skipped)
  );

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  axil_regs #(
    .ESTIMATE_WIDTH (W)
  ) u_axil_regs (
    .axil_clock      (axil_clock),
    .axil_reset      (axil_reset),
    .axil_port_reset (axil_port_reset),
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .axil_phase      (axil_phase),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .vector_accepted (vector_accepted),
    .result_sent     (result_sent),
    .drop_increment  (drop_increment),
    .bad_vector      (bad_vector),
    .missing_gram    (discard),
    .bad_fill        (bad_fill),
    .bank_state      (bank_state),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_word     (access_word)
  );

endmodule
