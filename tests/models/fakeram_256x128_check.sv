// ==============================================================================
// fakeram_256x128_check.sv : self-test of the 256 x 128 macro model
// ==============================================================================

`timescale 1ns/1ps

module fakeram_256x128_check;

    localparam real          PERIOD_NS      = 2.0;
    localparam logic [7:0]   FIRST_ADDRESS  = 8'h21;
    localparam logic [7:0]   SECOND_ADDRESS = 8'hde;
    localparam logic [127:0] ONES           = '1;
    localparam logic [127:0] SECOND_WORD    = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
    localparam logic [127:0] REPLACEMENT    = 128'h5a5a_0000_ffff_1234_0f0f_f0f0_8000_0001;

    logic [127:0] rd_out;
    logic [7:0]   addr_in = '0;
    logic         we_in   = 1'b0;
    logic [127:0] wd_in   = '0;
    logic         clk     = 1'b0;
    logic         ce_in   = 1'b0;

    fakeram_256x128 dut (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (clk),
        .ce_in   (ce_in)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // ==========================================================================
    // Cycles and checks
    // ==========================================================================

    int    failures[string];
    string failed[$];

    // Inputs change at the falling edge, rd_out is read a quarter period
    // after the rising one.
    task automatic cycle(input logic enable, input logic write, input logic [7:0] address,
                         input logic [127:0] data);
        @(negedge clk);
        ce_in   = enable;
        we_in   = write;
        addr_in = address;
        wd_in   = data;
        @(posedge clk);
        #(PERIOD_NS / 4.0);
    endtask

    task automatic expect_word(input string check, input logic [127:0] expected);
        if (rd_out !== expected) begin
            $display("MODEL MISMATCH %s: rd_out %h, expected %h at %0t", check, rd_out, expected, $time);
            if (!failures.exists(check)) failed.push_back(check);
            failures[check]++;
        end
    endtask

    // ==========================================================================
    // Sequence
    // ==========================================================================

    initial begin
        logic [127:0] held;
        logic [127:0] stored;
        logic [127:0] second;
        string        reasons;

        // Two words
        cycle(1'b1, 1'b1, FIRST_ADDRESS, ONES);
        cycle(1'b1, 1'b1, SECOND_ADDRESS, SECOND_WORD);
        cycle(1'b1, 1'b0, FIRST_ADDRESS, '0);
        expect_word("readback", ONES);
        cycle(1'b1, 1'b0, SECOND_ADDRESS, '0);
        expect_word("readback", SECOND_WORD);
        second = rd_out;

        // Whole-word write over ones
        cycle(1'b1, 1'b1, FIRST_ADDRESS, REPLACEMENT);
        expect_word("read before write", ONES);
        cycle(1'b1, 1'b0, FIRST_ADDRESS, '0);
        expect_word("whole-word write", REPLACEMENT);
        stored = rd_out;
        cycle(1'b1, 1'b0, SECOND_ADDRESS, '0);
        expect_word("readback", second);

        // Edge with ce_in low, a write attempted
        held = rd_out;
        @(negedge clk);
        ce_in   = 1'b0;
        we_in   = 1'b1;
        addr_in = FIRST_ADDRESS;
        wd_in   = ~REPLACEMENT;
        #(PERIOD_NS / 4.0);
        expect_word("output held between edges", held);
        @(posedge clk);
        #(PERIOD_NS / 4.0);

        // Two states have no x to look for.
`ifdef VERILATOR
        $display("MODEL NOTE unknown output after an edge with ce_in low: not checked in two states");
`else
        expect_word("unknown output after an edge with ce_in low", 'x);
`endif

        held = rd_out;
        @(negedge clk);
        ce_in   = 1'b1;
        we_in   = 1'b0;
        addr_in = SECOND_ADDRESS;
        #(PERIOD_NS / 4.0);
        expect_word("output held between edges", held);
        @(posedge clk);
        #(PERIOD_NS / 4.0);
        expect_word("readback", second);

        // Disabled write left no trace
        cycle(1'b1, 1'b0, FIRST_ADDRESS, '0);
        expect_word("write with ce_in low", stored);

        // Verdict
        if (failed.size() == 0) begin
            $display("MODEL PASS");
        end else begin
            reasons = failed[0];
            for (int index = 1; index < failed.size(); index++) reasons = {reasons, ", ", failed[index]};
            $display("MODEL FAIL %s", reasons);
            $error("model check failed");
        end
        $finish;
    end

endmodule
