// ==============================================================================
// loop_x_tb.sv : lone pairs from power-up, unknown-value trace
// ==============================================================================

`timescale 1ns/1ps

module loop_x_tb;

  localparam real HIGH_NS      = 0.470;
  localparam real LOW_NS       = 0.471;
  localparam real SKEW_NS      = 0.117;
  localparam int  RESET_CYCLES = 16;
  localparam int  RESULT_LIMIT = 2000;
  localparam int  CYCLE_LIMIT  = 20000;
  localparam int  TRACE_LIMIT  = 400;
  localparam int  BROADCAST_LAG = 5;

  // ============================================================================
  // Ports
  // ============================================================================

  logic          core_clk       = 1'b0;
  logic          core_rst_n     = 1'b0;
  logic          axil_rst_n     = 1'b0;
  logic          axil_phase;
  logic          scan_clk       = 1'b0;
  logic          scan_en        = 1'b0;
  logic [15:0]   scan_in        = '0;
  logic [15:0]   scan_out;
  logic [255:0]  s_vec_tdata    = '0;
  logic          s_vec_tvalid   = 1'b0;
  logic          s_vec_tready;
  logic          s_vec_tlast    = 1'b0;
  logic [191:0]  s_gram_tdata   = '0;
  logic [9:0]    s_gram_tuser   = '0;
  logic          s_gram_tvalid  = 1'b0;
  logic          s_gram_tready;
  logic          s_gram_tlast   = 1'b0;
  logic [191:0]  m_det_tdata;
  logic [54:0]   m_det_tuser;
  logic          m_det_tvalid;
  logic          m_det_tready   = 1'b1;
  logic          m_det_tlast;
  logic [11:0]   s_axil_awaddr  = '0;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata   = '0;
  logic [3:0]    s_axil_wstrb   = 4'hF;
  logic          s_axil_wvalid  = 1'b0;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready  = 1'b1;
  logic [11:0]   s_axil_araddr  = '0;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready  = 1'b1;

  mdet dut (.*);

  // ============================================================================
  // Case data
  // ============================================================================

  logic [31:0]  case_counts   [0:3];
  logic [72:0]  case_weights  [0:1023];
  logic [207:0] case_gram     [0:16383];
  logic [256:0] case_vectors  [0:8191];
  logic [255:0] case_expected [0:8191];
  int           weight_count;
  int           beat_count;
  int           vector_count;

  task automatic load_case();
    string folder;
    string expected;
    if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/pairing";
    if (!$value$plusargs("expected=%s", expected)) expected = "expected.hex";
    $readmemh({folder, "/counts.hex"}, case_counts);
    weight_count = int'(case_counts[0]);
    beat_count   = int'(case_counts[1]);
    vector_count = int'(case_counts[2]);
    $readmemh({folder, "/weights.hex"}, case_weights, 0, weight_count - 1);
    $readmemh({folder, "/gram.hex"}, case_gram, 0, beat_count - 1);
    $readmemh({folder, "/vectors.hex"}, case_vectors, 0, vector_count - 1);
    $readmemh({folder, "/", expected}, case_expected, 0, vector_count - 1);
    $display("LOOPX case %0s (%0s): %0d weight words, %0d fill beats, %0d vectors",
             folder, expected, weight_count, beat_count, vector_count);
  endtask

  function automatic int vector_bank(input int index);
    return int'(case_vectors[index][198]);
  endfunction

  function automatic int vector_bundle(input int index);
    return int'(case_vectors[index][197:192]);
  endfunction

  // ============================================================================
  // Clock and edge sample
  // ============================================================================

  int  edge_count = 0;
  bit  sampled_phase;
  bit  sampled_awready;
  bit  sampled_bvalid;
  bit  sampled_vector_handshake;
  bit  sampled_gram_handshake;

  initial begin
    $timeformat(-12, 0, " ps", 10);
    forever begin
      #(LOW_NS);
      sampled_phase            = axil_phase === 1'b1;
      sampled_awready          = s_axil_awready === 1'b1;
      sampled_bvalid           = s_axil_bvalid === 1'b1;
      sampled_vector_handshake = s_vec_tvalid && s_vec_tready === 1'b1;
      sampled_gram_handshake   = s_gram_tvalid && s_gram_tready === 1'b1;
      observe();
      edge_count++;
      if (edge_count > CYCLE_LIMIT) begin
        $display("LOOPX FAIL stopped at the limit of %0d cycles", CYCLE_LIMIT);
        $finish;
      end
      core_clk = 1'b1;
      #(HIGH_NS);
      core_clk = 1'b0;
    end
  end

  task automatic tick();
    @(posedge core_clk);
    #(SKEW_NS);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // ============================================================================
  // Stimulus
  // ============================================================================

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    do tick(); while (!(sampled_phase && sampled_awready));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    do tick(); while (!(sampled_phase && sampled_bvalid));
  endtask

  task automatic load_weights();
    for (int line = 0; line < weight_count; line++) begin
      axil_write(12'h030, {23'd0, case_weights[line][72:64]});
      axil_write(12'h034, case_weights[line][31:0]);
      axil_write(12'h038, case_weights[line][63:32]);
    end
  endtask

  // the first fill of the given bank, up to its TLAST beat
  task automatic send_fill(input int bank);
    int beat;
    beat = 0;
    while (beat < beat_count && int'(case_gram[beat][201]) != bank) beat++;
    while (beat < beat_count) begin
      s_gram_tdata  = case_gram[beat][191:0];
      s_gram_tuser  = case_gram[beat][201:192];
      s_gram_tlast  = case_gram[beat][204];
      s_gram_tvalid = 1'b1;
      do tick(); while (!sampled_gram_handshake);
      s_gram_tvalid = 1'b0;
      if (case_gram[beat][204]) break;
      beat++;
    end
  endtask

  int  expect_queue [$];
  bit  expect_last  [$];
  int  results_checked = 0;
  int  result_errors   = 0;

  task automatic send_vector(input int index, input bit last);
    s_vec_tdata  = case_vectors[index][255:0];
    s_vec_tlast  = last;
    s_vec_tvalid = 1'b1;
    do tick(); while (!sampled_vector_handshake);
    s_vec_tvalid = 1'b0;
    expect_queue.push_back(index);
    expect_last.push_back(last);
  endtask

  task automatic send_pair(input int first);
    send_vector(first, 1'b0);
    send_vector(first + 1, 1'b1);
  endtask

  task automatic wait_results(input string what);
    int start;
    start = edge_count;
    while (expect_queue.size() != 0) begin
      tick();
      if (edge_count - start > RESULT_LIMIT) begin
        $display("LOOPX FAIL %0s: %0d results missing after %0d cycles", what, expect_queue.size(), RESULT_LIMIT);
        result_errors++;
        expect_queue.delete();
        expect_last.delete();
      end
    end
    ticks(16);
  endtask

  // ============================================================================
  // Result check
  // ============================================================================

  function automatic void check_result();
    int           index;
    bit           last;
    logic [191:0] data;
    logic [54:0]  user;
    if (expect_queue.size() == 0) begin
      $display("LOOPX FAIL %t: result with no vector outstanding", $realtime);
      result_errors++;
      return;
    end
    index = expect_queue.pop_front();
    last  = expect_last.pop_front();
    data  = case_expected[index][191:0];
    user  = case_expected[index][246:192];
    results_checked++;
    if (m_det_tdata !== data || m_det_tuser !== user || m_det_tlast !== last) begin
      $display("LOOPX FAIL %t: result of vector %0d differs", $realtime, index);
      $display("  tdata expected %h received %h", data, m_det_tdata);
      $display("  tuser expected %h received %h, tlast %0b received %0b", user, m_det_tuser, last, m_det_tlast);
      result_errors++;
    end
  endfunction

  // ============================================================================
  // Unknown-value monitor
  // ============================================================================

  // Handshakes and control outputs are checked in every cycle, data only
  // while its VALID is high. Unqualified unknowns are counted for the log.
  bit monitor_armed  = 1'b0;
  int monitor_errors = 0;
  int idle_x_cycles  = 0;
  realtime idle_x_last = 0;

  function automatic void flag(input string what, input logic [255:0] value);
    monitor_errors++;
    if (monitor_errors <= 20) $display("XMON FAIL %t: %0s is unknown (%0h)", $realtime, what, value);
  endfunction

  function automatic void check_ports();
    if ($isunknown(s_vec_tready))   flag("s_vec_tready", 256'(s_vec_tready));
    if ($isunknown(s_gram_tready))  flag("s_gram_tready", 256'(s_gram_tready));
    if ($isunknown(m_det_tvalid))   flag("m_det_tvalid", 256'(m_det_tvalid));
    if ($isunknown(axil_phase))     flag("axil_phase", 256'(axil_phase));
    if ($isunknown(scan_out))       flag("scan_out", 256'(scan_out));
    if ($isunknown(s_axil_awready)) flag("s_axil_awready", 256'(s_axil_awready));
    if ($isunknown(s_axil_wready))  flag("s_axil_wready", 256'(s_axil_wready));
    if ($isunknown(s_axil_bvalid))  flag("s_axil_bvalid", 256'(s_axil_bvalid));
    if ($isunknown(s_axil_arready)) flag("s_axil_arready", 256'(s_axil_arready));
    if ($isunknown(s_axil_rvalid))  flag("s_axil_rvalid", 256'(s_axil_rvalid));
    if (m_det_tvalid === 1'b1) begin
      if ($isunknown(m_det_tdata)) flag("m_det_tdata", 256'(m_det_tdata));
      if ($isunknown(m_det_tuser)) flag("m_det_tuser", 256'(m_det_tuser));
      if ($isunknown(m_det_tlast)) flag("m_det_tlast", 256'(m_det_tlast));
    end else if ($isunknown({m_det_tdata, m_det_tuser, m_det_tlast})) begin
      idle_x_cycles++;
      idle_x_last = $realtime;
    end
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) flag("s_axil_bresp", 256'(s_axil_bresp));
    if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}))
      flag("s_axil_rdata/rresp", 256'({s_axil_rdata, s_axil_rresp}));
  endfunction

  // Sequencing, credits and buffer counts must stay known, and the
  // broadcast fields whenever broadcast_valid is high.
  function automatic void check_control();
    if ($isunknown({dut.admit, dut.discard, dut.transfer, dut.update_active, dut.broadcast_valid,
                    dut.result_sent, dut.result_skipped, dut.u_sequencer.outstanding,
                    dut.u_sequencer.start, dut.u_sequencer.lane_active, dut.u_det_out.count,
                    dut.u_vec_in.count, dut.u_vec_in.read_pointer, dut.u_vec_in.write_pointer,
                    dut.u_vec_in.newest_open, dut.u_vec_in.head_taken}))
      flag("a sequencing or count register", 256'(0));
    if (dut.update_active === 1'b1 && $isunknown(dut.update_step)) flag("update_step", 256'(dut.update_step));
    if (dut.broadcast_valid === 1'b1 && $isunknown({dut.broadcast_final, dut.broadcast_vector, dut.broadcast_row}))
      flag("broadcast control", 256'({dut.broadcast_final, dut.broadcast_vector, dut.broadcast_row}));
    if (dut.u_det_out.push === 1'b1 && $isunknown(dut.u_det_out.new_entry))
      flag("result buffer entry written", 256'(dut.u_det_out.new_entry));
  endfunction

  // A broadcast row belongs to an idle B slot when its step had the vector
  // bit set while the pair was lone. Every other row must be known.
  // +spoil=lone drops the idle exemption, so the check must then fail.
  bit                     spoil_lone;
  bit                     pair_lone_now = 1'b0;
  logic [BROADCAST_LAG:1] lag_valid     = '0;
  logic [BROADCAST_LAG:1] lag_vector    = '0;
  logic [BROADCAST_LAG:1] lag_idle      = '0;
  int                     idle_rows_x   = 0;
  int                     live_rows     = 0;
  int                     idle_store_x  = 0;

  function automatic void check_rows();
    bit idle;
    if (dut.update_active === 1'b1 && dut.update_step === 7'd0) pair_lone_now = dut.pair_lone === 1'b1;
    if (dut.broadcast_valid !== lag_valid[BROADCAST_LAG] ||
        (dut.broadcast_valid === 1'b1 && dut.broadcast_vector !== lag_vector[BROADCAST_LAG]))
      flag("row tracking out of step with the broadcast register", 256'(0));
    if (dut.broadcast_valid === 1'b1) begin
      idle = lag_idle[BROADCAST_LAG] && !spoil_lone;
      if (idle) begin
        if ($isunknown(dut.broadcast_estimate)) idle_rows_x++;
      end else begin
        live_rows++;
        if ($isunknown(dut.broadcast_estimate))
          flag($sformatf("broadcast_estimate of a result row (vector %0d row %0d)", dut.broadcast_vector,
                         dut.broadcast_row), 256'(dut.broadcast_estimate));
      end
    end
`ifdef FINAL_REVISION
    // the previous-estimate store is read in the row's own step
    if (dut.update_active === 1'b1 && $isunknown(dut.u_update_unit.previous_estimate)) begin
      if (dut.update_step[3] === 1'b1 && pair_lone_now && !spoil_lone) idle_store_x++;
      else flag($sformatf("previous_estimate of a result row (step %h)", dut.update_step),
                256'(dut.u_update_unit.previous_estimate));
    end
`endif
    lag_valid  = {lag_valid[BROADCAST_LAG-1:1], dut.update_active === 1'b1};
    lag_vector = {lag_vector[BROADCAST_LAG-1:1], dut.update_step[3] === 1'b1};
    lag_idle   = {lag_idle[BROADCAST_LAG-1:1], dut.update_active === 1'b1 && dut.update_step[3] === 1'b1 && pair_lone_now};
  endfunction

  // ============================================================================
  // Loop assertion operands
  // ============================================================================

  // The look-back of loop_to_lane, taken from the same pre-edge samples, so
  // that each failure of the assertion is printed with its operands
  localparam int HISTORY = 10;

  logic [7:0][2:0]  history_column   [HISTORY];
  logic             history_reset    [HISTORY];
  logic             history_final    [HISTORY];
  logic [19:0]      history_estimate [HISTORY];
  int               loop_failures = 0;

  function automatic void check_loop();
    int  now;
    int  back_9;
    int  back_1;
    bit  antecedent;
    now = edge_count % HISTORY;
    history_column[now]   = dut.u_mac_array.chain_column;
    history_reset[now]    = dut.core_reset;
    history_final[now]    = dut.broadcast_final;
    history_estimate[now] = dut.broadcast_estimate;
    if (edge_count < HISTORY || dut.core_reset !== 1'b0) return;
    back_9 = (edge_count - 9) % HISTORY;
    back_1 = (edge_count - 1) % HISTORY;
    for (int k = 0; k < 8; k++) begin
      antecedent = history_column[back_9][k] === 3'd7 && history_reset[back_9] === 1'b0 &&
                   history_reset[back_1] === 1'b0 && history_final[back_1] === 1'b0;
      if (antecedent && (dut.u_mac_array.chain_column[0] == 3'(k) &&
                         dut.u_mac_array.chain_estimate[0] == history_estimate[back_1]) !== 1'b1) begin
        loop_failures++;
        if (loop_failures <= TRACE_LIMIT)
          $display("LOOP %t: lane %0d: chain_column[0] %0d, chain_estimate[0] %h, past broadcast_estimate %h",
                   $realtime, k, dut.u_mac_array.chain_column[0], dut.u_mac_array.chain_estimate[0],
                   history_estimate[back_1]);
      end
    end
  endfunction

  // ============================================================================
  // Trace of the unknown value
  // ============================================================================

  // Prints each change between known and unknown of the registers on the
  // path, while tracing is on.
  bit tracing = 1'b0;
  bit snapshot = 1'b0;
  localparam int PROBES = 32;
  bit    probe_unknown [PROBES];
  int    probe_changes [PROBES];

  function automatic void probe(input int id, input string name, input logic [255:0] value, input int width);
    logic [255:0] masked;
    bit           unknown;
    masked  = value & ((256'(1) << width) - 256'(1));
    unknown = $isunknown(masked);
    if (tracing && (snapshot || unknown != probe_unknown[id])) begin
      probe_changes[id]++;
      if (probe_changes[id] <= 12)
        $display("TRACE %t: %-44s %-7s %0h", $realtime, name, unknown ? "unknown" : "known", masked);
    end
    probe_unknown[id] = unknown;
  endfunction

  int entry_writes [4];

  always @(posedge dut.u_vec_in.g_entry[0].entry_clock) entry_writes[0]++;
  always @(posedge dut.u_vec_in.g_entry[1].entry_clock) entry_writes[1]++;
  always @(posedge dut.u_vec_in.g_entry[2].entry_clock) entry_writes[2]++;
  always @(posedge dut.u_vec_in.g_entry[3].entry_clock) entry_writes[3]++;

  function automatic void trace_path();
    // vector buffer and pair registers
    probe(0, "u_vec_in.g_entry[0].stored", 256'(dut.u_vec_in.g_entry[0].stored), 248);
    probe(1, "u_vec_in.g_entry[1].stored", 256'(dut.u_vec_in.g_entry[1].stored), 248);
    probe(2, "u_vec_in.g_entry[2].stored", 256'(dut.u_vec_in.g_entry[2].stored), 248);
    probe(3, "u_vec_in.g_entry[3].stored", 256'(dut.u_vec_in.g_entry[3].stored), 248);
    probe(4, "u_vec_in.partner_entry", 256'(dut.u_vec_in.partner_entry), 248);
    probe(5, "u_vec_in.pair_y_b", 256'(dut.pair_y_b), 192);
    probe(6, "u_vec_in.pair_modulation_b", 256'(dut.pair_modulation_b), 16);
    probe(7, "u_vec_in.pair_snr_b", 256'(dut.pair_snr_b), 32);

    // row select and weight read
    probe(8, "u_update_unit.y_selected", 256'(dut.u_update_unit.y_selected), 24);
    probe(9, "u_update_unit.weight_address", 256'(dut.weight_address), 8);
    probe(10, "u_weight_store.g_macro[0].u_sram rd_out", 256'(dut.u_weight_store.read_data[0]), 64);
    probe(11, "u_weight_store.g_macro[1].u_sram rd_out", 256'(dut.u_weight_store.read_data[1]), 64);
    probe(12, "u_update_unit.y_4", 256'(dut.u_update_unit.y_4), 24);

    // update pipeline
    probe(13, "u_update_unit.error_i", 256'(dut.u_update_unit.error_i), 14);
    probe(14, "u_update_unit.weight_5", 256'(dut.u_update_unit.weight_5), 52);
    probe(15, "u_update_unit.z_i", 256'(dut.u_update_unit.z_i), 17);
    probe(16, "u_update_unit.u_i", 256'(dut.u_update_unit.u_i), 17);
    probe(17, "u_update_unit.slope_7", 256'(dut.u_update_unit.slope_7), 12);
    probe(18, "u_update_unit.broadcast_estimate", 256'(dut.broadcast_estimate), 20);

    // lanes and accumulator select
    probe(19, "u_mac_array lane 0 estimate", 256'(dut.u_mac_array.chain_estimate[0]), 20);
    probe(20, "u_mac_array lane 7 estimate (tap_estimate)", 256'(dut.u_mac_array.chain_estimate[7]), 20);
    probe(21, "u_mac_array lane 0 accumulator_i", 256'(dut.u_mac_array.g_lane[0].u_lane.accumulator_i), 26);
    probe(22, "u_mac_array.selected_sum_i", 256'(dut.selected_sum_i), 26);

    // result assembly and buffer
    probe(23, "u_det_out.assembly", 256'(dut.u_det_out.assembly), 160);
    probe(24, "u_det_out.tag", 256'(dut.u_det_out.tag), 56);
    probe(25, "u_det_out.g_entry[0].stored", 256'(dut.u_det_out.entry[0]), 216);
`ifdef FINAL_REVISION
    probe(26, "u_update_unit.weight_4", 256'(dut.u_update_unit.weight_4), 64);
    probe(27, "u_update_unit.change_i", 256'(dut.u_update_unit.change_i), 11);
    probe(28, "u_update_unit.addend_i", 256'(dut.u_update_unit.addend_i), 12);
    probe(29, "u_update_unit.previous_estimate", 256'(dut.u_update_unit.previous_estimate), 20);
    probe(30, "u_update_unit.g_entry[8].stored", 256'(dut.u_update_unit.entry[8]), 20);
    probe(31, "u_update_unit.g_entry[0].stored", 256'(dut.u_update_unit.entry[0]), 20);
`endif
    snapshot = 1'b0;
  endfunction

  // result buffer moves, with the unknown state of its input and entries
  function automatic void trace_results();
    if (dut.u_det_out.push !== 1'b1 && dut.result_sent !== 1'b1 && dut.result_skipped !== 1'b1) return;
    $display("RESULT %t: push %b sent %b skipped %b count %0d, unknown: tag %0d assembly %0d entries 0-3 %0d%0d%0d%0d",
             $realtime, dut.u_det_out.push, dut.result_sent, dut.result_skipped, dut.u_det_out.count,
             $isunknown(dut.u_det_out.tag), $isunknown(dut.u_det_out.assembly),
             $isunknown(dut.u_det_out.entry[0]), $isunknown(dut.u_det_out.entry[1]),
             $isunknown(dut.u_det_out.entry[2]), $isunknown(dut.u_det_out.entry[3]));
  endfunction

  // the pair registers' source at each transfer
  function automatic void trace_transfer();
    logic [1:0] partner;
    if (dut.transfer !== 1'b1) return;
    partner = dut.u_vec_in.read_pointer + 2'd1;
    $display("TRANSFER %t: head entry %0d, partner entry %0d (written %0d times), count %0d, pair_lone <= %0b",
             $realtime, dut.u_vec_in.read_pointer, partner, entry_writes[partner], dut.u_vec_in.count,
             !dut.u_vec_in.head_pair);
    $display("TRANSFER %t: partner_entry %h", $realtime, dut.u_vec_in.partner_entry);
  endfunction

  // ============================================================================
  // Edge observer and spoiled output
  // ============================================================================

  string spoil;

  function automatic void observe();
    trace_path();
    trace_transfer();
    trace_results();
    check_loop();
    if (!monitor_armed) return;
    check_ports();
    check_control();
    check_rows();
    if (m_det_tvalid === 1'b1 && m_det_tready) check_result();
  endfunction

  // +spoil=tdata drives one bit of m_det_tdata unknown during the first
  // result beat after the lone pairs, so the port check must fail.
  task automatic spoil_output();
    while (m_det_tvalid !== 1'b1) #(SKEW_NS);
    force m_det_tdata[5] = 1'bx;
    tick();
    release m_det_tdata[5];
  endtask

  // +spoil=buffer makes one tag bit unknown in the cycle of a push, and
  // +spoil=count the vector buffer count, so the control check must fail.
  task automatic spoil_buffer();
    while (dut.u_det_out.push !== 1'b1) #(SKEW_NS);
    force dut.u_det_out.tag[0] = 1'bx;
    tick();
    release dut.u_det_out.tag[0];
  endtask

  task automatic spoil_count();
    force dut.u_vec_in.count = 3'bxxx;
    tick();
    release dut.u_vec_in.count;
  endtask

  // +preload fills the four vector buffer entries with a known vector of the
  // case before reset, as a control: the idle B slot then reads known data.
  logic [247:0] preload_value;

  task automatic preload_entries(input int index);
    preload_value = {1'b1, case_vectors[index][255:208], case_vectors[index][198:0]};
    force dut.u_vec_in.g_entry[0].stored = preload_value;
    force dut.u_vec_in.g_entry[1].stored = preload_value;
    force dut.u_vec_in.g_entry[2].stored = preload_value;
    force dut.u_vec_in.g_entry[3].stored = preload_value;
    #(SKEW_NS);
    release dut.u_vec_in.g_entry[0].stored;
    release dut.u_vec_in.g_entry[1].stored;
    release dut.u_vec_in.g_entry[2].stored;
    release dut.u_vec_in.g_entry[3].stored;
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  int pair_first [$];

  initial begin
    int bank;
    int lone_a;
    int lone_b;
    int failed;

    load_case();
    if (!$value$plusargs("spoil=%s", spoil)) spoil = "";
    spoil_lone = spoil == "lone";

    // pairs of one bundle in the first run of the case
    bank = vector_bank(0);
    for (int index = 0; index + 1 < vector_count && vector_bank(index + 1) == bank; index++)
      if (vector_bundle(index) < 53 && vector_bundle(index) == vector_bundle(index + 1) &&
          (pair_first.size() == 0 || index > pair_first[$] + 1))
        pair_first.push_back(index);
    if (pair_first.size() < 4) begin
      $display("LOOPX FAIL the first run holds fewer than 4 pairs");
      $finish;
    end
    lone_a = pair_first[0];
    lone_b = pair_first[1];
    $display("LOOPX vectors: lone %0d and %0d, pairs from %0d, %0d, %0d, %0d (bank %0d)",
             lone_a, lone_b, pair_first[0], pair_first[1], pair_first[2], pair_first[3], bank);

    if ($test$plusargs("preload")) preload_entries(lone_a);

    // power-up, weights and one fill
    ticks(RESET_CYCLES);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    ticks(8);
    monitor_armed = 1'b1;
    load_weights();
    send_fill(bank);
    ticks(16);
    $display("LOOPX %t: weights and fill loaded; vector buffer entries written %0d %0d %0d %0d times",
             $realtime, entry_writes[0], entry_writes[1], entry_writes[2], entry_writes[3]);

    // lone pairs before any pair has used the B slot
    tracing  = 1'b1;
    snapshot = 1'b1;
    $display("LOOPX %t: phase 1, lone vector %0d with TLAST", $realtime, lone_a);
    send_vector(lone_a, 1'b1);
    wait_results("phase 1");
    tracing = 1'b0;
    $display("LOOPX %t: phase 2, lone vector %0d with TLAST", $realtime, lone_b);
    send_vector(lone_b, 1'b1);
    wait_results("phase 2");
    $display("LOOPX %t: vector buffer entries written %0d %0d %0d %0d times",
             $realtime, entry_writes[0], entry_writes[1], entry_writes[2], entry_writes[3]);

    // later vectors that use the B slot, then lone and paired back to back
    $display("LOOPX %t: phase 3, pair %0d", $realtime, pair_first[2]);
    if (spoil == "tdata") fork spoil_output(); join_none
    if (spoil == "buffer") fork spoil_buffer(); join_none
    if (spoil == "count") fork spoil_count(); join_none
    send_pair(pair_first[2]);
    wait_results("phase 3");
    $display("LOOPX %t: phase 4, lone %0d, pairs %0d and %0d, lone %0d, pair %0d back to back",
             $realtime, lone_a, pair_first[0], pair_first[1], lone_b, pair_first[3]);
    send_vector(lone_a, 1'b1);
    send_pair(pair_first[0]);
    send_pair(pair_first[1]);
    send_vector(lone_b, 1'b1);
    send_pair(pair_first[3]);
    wait_results("phase 4");

    // verdict
    $display("LOOPX loop_to_lane failures seen by the driver: %0d", loop_failures);
    $display("LOOPX idle B rows with an unknown estimate: %0d; result rows checked: %0d",
             idle_rows_x, live_rows);
`ifdef FINAL_REVISION
    $display("LOOPX idle B steps that read an unknown previous estimate: %0d", idle_store_x);
`endif
    $display("LOOPX cycles with unknown m_det data while m_det_tvalid is low: %0d, the last at %t",
             idle_x_cycles, idle_x_last);
    $display("LOOPX %0d results checked, %0d result errors, %0d monitor errors",
             results_checked, result_errors, monitor_errors);
    failed = result_errors != 0 || monitor_errors != 0 || results_checked == 0;
    if (failed) $display("LOOPX FAIL");
    else $display("LOOPX PASS");
    $finish;
  end

endmodule
