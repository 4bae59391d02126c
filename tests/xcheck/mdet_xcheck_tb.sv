// ==============================================================================
// mdet_xcheck_tb.sv : four-state reset check of the control outputs
// ==============================================================================

`timescale 1ns/1ps

module mdet_xcheck_tb;

    localparam real PERIOD_NS    = 0.941;
    localparam int  RESET_CYCLES = 8;
    localparam int  WATCH_CYCLES = 64;

    logic          core_clk = 1'b0;
    logic          core_rst_n;
    logic          axil_rst_n;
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

    always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

    // ==========================================================================
    // Control outputs
    // ==========================================================================

    wire [9:0] control = {axil_phase, s_vec_tready, s_gram_tready, m_det_tvalid,
                          s_axil_awready, s_axil_wready, s_axil_bvalid,
                          s_axil_arready, s_axil_rvalid, m_det_tlast & m_det_tvalid};

    int unknown_cycles = 0;

    initial begin
        core_rst_n = 1'b0;
        axil_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
        axil_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        repeat (WATCH_CYCLES) begin
            @(negedge core_clk);
            if ($isunknown(control)) begin
                unknown_cycles++;
                $display("XCHECK unknown control outputs %b at %0t", control, $time);
            end
        end
        if (unknown_cycles == 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("XCHECK FAIL: %0d cycles with unknown control outputs", unknown_cycles);
        end
        $finish;
    end

endmodule
