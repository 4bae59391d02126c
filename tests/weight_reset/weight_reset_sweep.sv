// ==============================================================================
// weight_reset_sweep.sv : weight access response across a core reset
// ==============================================================================

// The update reads stop at the first edge in reset, as the update unit's
// do, and read a word that differs from the accessed one.

`timescale 1ns / 10ps

module weight_reset_sweep;

  localparam real PERIOD = 1.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;

  logic        core_clock;
  logic        axil_clock;
  logic        axil_phase;
  logic        core_reset;
  logic        axil_reset;
  logic        axil_port_reset;

  logic        access_request;
  logic        access_write;
  logic [8:0]  access_index;
  logic [63:0] access_data;
  logic        access_done;
  logic [63:0] access_word;
  localparam logic [7:0] UPDATE_ADDRESS = 8'd0;

  logic        update_read = 1'b0;
  logic        update_macro = 1'b0;
  logic [63:0] update_word;

  always #(PERIOD / 2) core_clk = !core_clk;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .core_rst_n      (core_rst_n),
    .axil_rst_n      (axil_rst_n),
    .core_clock      (core_clock),
    .axil_clock      (axil_clock),
    .axil_phase      (axil_phase),
    .core_reset      (core_reset),
    .axil_reset      (axil_reset),
    .axil_port_reset (axil_port_reset)
  );

  axil_regs u_axil_regs (
    .axil_clock      (axil_clock),
    .axil_reset      (axil_reset),
    .axil_port_reset (axil_port_reset),
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .axil_phase      (axil_phase),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (4'hF),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .vector_accepted (1'b0),
    .result_sent     (1'b0),
    .drop_increment  (2'b00),
    .bad_vector      (1'b0),
    .missing_gram    (1'b0),
    .bad_fill        (1'b0),
    .bank_state      ('0),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_word     (access_word)
  );

  weight_store u_weight_store (
    .clock          (core_clock),
    .reset          (core_reset),
    .scan_enable    (1'b0),
    .update_read    (update_read),
    .update_macro   (update_macro),
    .update_address (UPDATE_ADDRESS),
    .update_word    (update_word),
    .access_request (access_request),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_data    (access_data),
    .access_done    (access_done),
    .access_word    (access_word)
  );

  // ----------------------------------------------------------------------------
  // Edge count and event edges
  // ----------------------------------------------------------------------------

  int edge_count = 0;
  int handshake_edge = -1;
  int valid_edge = -1;
  int reset_edges = 0;
  int reset_first = -1;
  logic        measured_write = 1'b0;
  logic        measuring = 1'b0;

  // Update reads: phase < 0 leaves the macro idle; otherwise, counted from
  // the handshake edge H, cycle H + c reads the accessed macro when
  // (c + phase) mod 32 < 16 and the other macro otherwise
  int  phase = -1;
  bit  update_stopped = 1'b0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // Signals are sampled in the middle of each cycle, so an event seen there
  // belongs to the edge that began the cycle (VALID) or ends it (handshake)
  always @(negedge core_clk) begin
    if (measuring) begin
      if (core_reset) begin
        reset_edges++;
        if (reset_first < 0) reset_first = edge_count;
        update_stopped = 1'b1;
      end
      if (handshake_edge < 0 && axil_phase && (measured_write ? awvalid && awready : arvalid && arready)) begin
        handshake_edge = edge_count + 1;
      end
      if (valid_edge < 0 && (measured_write ? bvalid : rvalid)) begin
        valid_edge = edge_count;
      end
    end
  end

  // Update unit model: driven just after each edge for the coming cycle
  always @(posedge core_clk) begin
    #(PERIOD / 10);
    if (phase < 0 || handshake_edge < 0 || edge_count < handshake_edge || update_stopped) begin
      update_read  = 1'b0;
      update_macro = 1'b0;
    end else begin
      update_read  = 1'b1;
      update_macro = ((edge_count - handshake_edge + phase) % 32) < 16 ? access_index[6] : !access_index[6];
    end
  end

  // ----------------------------------------------------------------------------
  // AXI4-Lite master on axil_clk edges
  // ----------------------------------------------------------------------------

  task automatic axil_edge();
    @(posedge axil_clock);
    #(PERIOD / 10);
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    awaddr  = address;
    wdata   = data;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    do axil_edge(); while (!(awready && wready));
    // READY rose at this edge; the handshake is at the next one
    axil_edge();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (!bvalid) axil_edge();
    axil_edge();
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    araddr  = address;
    arvalid = 1'b1;
    do axil_edge(); while (!arready);
    axil_edge();
    arvalid = 1'b0;
    while (!rvalid) axil_edge();
    data = rdata;
    axil_edge();
  endtask

  // ----------------------------------------------------------------------------
  // Trials
  // ----------------------------------------------------------------------------

  localparam logic [11:0] REG_WEIGHT_INDEX = 12'h030;
  localparam logic [11:0] REG_WEIGHT_LO    = 12'h034;
  localparam logic [11:0] REG_WEIGHT_HI    = 12'h038;

  int   worst_plain [2];
  int   unanswered = 0;
  int   worst_excess [2];
  int   worst_excess_plus [2];
  int   trials [2];
  int   wrong_words = 0;
  localparam logic [63:0] WORD        = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] UPDATE_WORD = 64'hF0E1_D2C3_B4A5_9687;

  function automatic int even_up(input real cycles);
    int whole;
    whole = int'($ceil(cycles));
    return whole + whole % 2;
  endfunction

  // One access with a core reset pin pulse that falls `start` cycles plus
  // `offset` after the edge at which the access is offered and stays low
  // for `length` cycles; start < 0 gives no reset
  task automatic trial(input bit write, input int trial_phase, input int start, input real offset,
                       input real length);
    logic [31:0] low;
    int          offer_edge;
    int          delay;
    int          base;
    int          excess;
    int          excess_plus;

    phase          = trial_phase;
    update_stopped = 1'b0;
    handshake_edge = -1;
    valid_edge     = -1;
    reset_edges    = 0;
    reset_first    = -1;
    measured_write = write;

    axil_edge();
    offer_edge = edge_count;
    measuring  = 1'b1;
    fork
      begin
        if (start >= 0) begin
          #(start * PERIOD + offset);
          core_rst_n = 1'b0;
          #(length * PERIOD);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (write) begin
          write_word(REG_WEIGHT_HI, WORD[63:32]);
        end else begin
          read_word(REG_WEIGHT_LO, low);
          if (low !== WORD[31:0]) wrong_words++;
        end
      end
    join
    repeat (40) @(posedge core_clk);
    measuring = 1'b0;

    if (handshake_edge < 0 || valid_edge < 0) unanswered++;
    delay       = valid_edge - handshake_edge;
    base        = write ? 18 : 20;
    excess      = delay - base - (reset_edges > 0 ? even_up(length) : 0);
    excess_plus = delay - base - (reset_edges > 0 ? even_up(length + 1.0) : 0);
    if (reset_edges == 0 || reset_first > valid_edge) begin
      if (delay > worst_plain[write]) worst_plain[write] = delay;
    end else begin
      if (excess > worst_excess[write]) worst_excess[write] = excess;
      if (excess_plus > worst_excess_plus[write]) worst_excess_plus[write] = excess_plus;
    end
    trials[write]++;
    $display("SWEEP %s phase %0d start %0d offset %.1f length %.1f: handshake %0d valid %0d delay %0d reset edges %0d from %0d excess %0d",
             write ? "write" : "read ", trial_phase, start, offset, length, handshake_edge - offer_edge,
             valid_edge - offer_edge, delay, reset_edges, reset_first < 0 ? -1 : reset_first - offer_edge, excess);
  endtask

  real lengths [8] = '{8.0, 8.5, 9.0, 9.5, 10.0, 11.0, 12.0, 13.0};
  real offsets [2] = '{0.1, 0.6};
  int  phases;
  int  failures;

  initial begin
    worst_plain       = '{0, 0};
    worst_excess      = '{-99, -99};
    worst_excess_plus = '{-99, -99};
    trials            = '{0, 0};
    // Joint power-up reset starts the divider
    repeat (12) @(posedge core_clk);
    #(PERIOD / 10);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);
    axil_edge();
    // Index 0x000 is address 0 of macro 0, which the update reads take
    write_word(REG_WEIGHT_INDEX, 32'h000);
    write_word(REG_WEIGHT_LO, UPDATE_WORD[31:0]);
    write_word(REG_WEIGHT_HI, UPDATE_WORD[63:32]);

    // Index 0x080 is address 1 of macro 0
    write_word(REG_WEIGHT_INDEX, 32'h080);
    write_word(REG_WEIGHT_LO, WORD[31:0]);
    write_word(REG_WEIGHT_HI, WORD[63:32]);
    if (!$value$plusargs("phases=%d", phases)) phases = 32;
    $display("SWEEP start: %0d phases", phases);
    for (int write = 0; write < 2; write++) begin
      for (int p = -1; p < phases; p++) begin
        trial(write, p, -1, 0.0, 0.0);
        for (int start = 0; start < 28; start++) begin
          foreach (lengths[l]) begin
            foreach (offsets[o]) begin
              trial(write, p, start, offsets[o], lengths[l]);
            end
          end
        end
      end
    end
    $display("SWEEP SUMMARY write: %0d trials, longest without a reset %0d cycles, largest excess over 18 + even(length) %0d, over 18 + even(length + 1) %0d",
             trials[1], worst_plain[1], worst_excess[1], worst_excess_plus[1]);
    $display("SWEEP SUMMARY read: %0d trials, longest without a reset %0d cycles, largest excess over 20 + even(length) %0d, over 20 + even(length + 1) %0d, wrong words %0d",
             trials[0], worst_plain[0], worst_excess[0], worst_excess_plus[0], wrong_words);

    // Bounds of the interface specification, section 5.2
    failures = 0;
    if (worst_plain[1] > 18 || worst_excess[1] > 0) begin
      $display("WEIGHT SWEEP FAIL: a write answered later than 18 cycles plus even(length)");
      failures++;
    end
    // +former_read_bound checks reads against the release 1.7 figure
    if ($test$plusargs("former_read_bound")) begin
      if (worst_plain[0] > 20 || worst_excess[0] > 0) begin
        $display("WEIGHT SWEEP FAIL: a read answered later than 20 cycles plus even(length)");
        failures++;
      end
    end else if (worst_plain[0] > 20 || worst_excess_plus[0] > 0) begin
      $display("WEIGHT SWEEP FAIL: a read answered later than 20 cycles plus even(length + 1)");
      failures++;
    end
    if (wrong_words > 0) begin
      $display("WEIGHT SWEEP FAIL: %0d reads returned another word", wrong_words);
      failures++;
    end
    if (trials[0] != (phases + 1) * (1 + 28 * 16) || trials[1] != trials[0]) begin
      $display("WEIGHT SWEEP FAIL: %0d and %0d trials ran", trials[1], trials[0]);
      failures++;
    end
    if (unanswered > 0) begin
      $display("WEIGHT SWEEP FAIL: %0d accesses without a handshake or a response", unanswered);
      failures++;
    end
    if (failures == 0) $display("WEIGHT SWEEP PASS");
    $finish;
  end

endmodule
