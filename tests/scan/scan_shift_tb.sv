// ==============================================================================
// scan_shift_tb.sv : shift test of the sixteen scan chains
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS    = 16;
    localparam int  CHECKED   = 96;
    localparam real PERIOD_NS = 10.0;
    localparam real SETTLE_NS = 20.0;

    logic          core_clk = 1'b0;
    logic          core_rst_n = 1'b1;
    logic          axil_rst_n = 1'b1;
    logic          axil_phase;
    logic          scan_clk = 1'b0;
    logic          scan_en = 1'b0;
    logic [15:0]   scan_in = '0;
    logic [15:0]   scan_out;
    logic [255:0]  s_vec_tdata = '0;
    logic          s_vec_tvalid = 1'b0;
    logic          s_vec_tready;
    logic          s_vec_tlast = 1'b0;
    logic [191:0]  s_gram_tdata = '0;
    logic [9:0]    s_gram_tuser = '0;
    logic          s_gram_tvalid = 1'b0;
    logic          s_gram_tready;
    logic          s_gram_tlast = 1'b0;
    logic [191:0]  m_det_tdata;
    logic [54:0]   m_det_tuser;
    logic          m_det_tvalid;
    logic          m_det_tready = 1'b1;
    logic          m_det_tlast;
    logic [11:0]   s_axil_awaddr = '0;
    logic          s_axil_awvalid = 1'b0;
    logic          s_axil_awready;
    logic [31:0]   s_axil_wdata = '0;
    logic [3:0]    s_axil_wstrb = '0;
    logic          s_axil_wvalid = 1'b0;
    logic          s_axil_wready;
    logic [1:0]    s_axil_bresp;
    logic          s_axil_bvalid;
    logic          s_axil_bready = 1'b1;
    logic [11:0]   s_axil_araddr = '0;
    logic          s_axil_arvalid = 1'b0;
    logic          s_axil_arready;
    logic [31:0]   s_axil_rdata;
    logic [1:0]    s_axil_rresp;
    logic          s_axil_rvalid;
    logic          s_axil_rready = 1'b1;

    mdet dut (.*);

    // ==========================================================================
    // Chain lengths and patterns
    // ==========================================================================

    int length [CHAINS];
    int longest = 0;
    bit pattern [CHAINS][$];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
            end
            if (length[chain] > longest) longest = length[chain];
        end
    end

    // ==========================================================================
    // Shift
    // ==========================================================================

    int errors = 0;
    int checked_bits = 0;

    // The chains invert at every flip-flop, so a bit leaves a chain of odd
    // length inverted.
    function automatic bit expected (int chain, int cycle);
        return pattern[chain][cycle - length[chain]] ^ length[chain][0];
    endfunction

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        #1;

        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
                pattern[chain].push_back($urandom_range(0, 1));
            end
        end

        // scan_en changes only while both clocks are low
        #(SETTLE_NS);
        scan_en = 1'b1;
        #(SETTLE_NS);

        for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(PERIOD_NS / 4.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
                    checked_bits++;
                    if (scan_out[chain] !== expected(chain, cycle)) begin
                        errors++;
                        if (errors <= 20) begin
                            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected(chain, cycle));
                        end
                    end
                end
            end
            #(PERIOD_NS / 4.0);
            scan_clk = 1'b1;
            #(PERIOD_NS / 2.0);
            scan_clk = 1'b0;
        end

        #(SETTLE_NS);
        scan_en = 1'b0;
        #(SETTLE_NS);

        if (errors == 0 && checked_bits == CHAINS * CHECKED) begin
            $display("SCAN PASS: %0d bits through %0d chains of %0d flip-flops at most", checked_bits, CHAINS, longest);
        end else begin
            $error("SCAN FAIL: %0d wrong bits of %0d checked", errors, checked_bits);
        end
        $finish;
    end

endmodule
