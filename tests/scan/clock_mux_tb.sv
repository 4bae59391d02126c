// ==============================================================================
// clock_mux_tb.sv : scan clock multiplexer across scan_en changes
// ==============================================================================

`timescale 1ns/1ps

module clock_mux_tb;

    localparam real PERIOD_NS = 10.0;
    localparam int  PULSES    = 4;

    logic core_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic scan_en  = 1'b0;
    logic clock;

    clock_mux dut (
        .core_clock  (core_clk),
        .scan_clock  (scan_clk),
        .scan_enable (scan_en),
        .clock       (clock)
    );

    // ==========================================================================
    // Edge count
    // ==========================================================================

    int edges = 0;

    always @(posedge clock) edges++;

    task automatic pulse_core();
        repeat (PULSES) begin
            #(PERIOD_NS / 2.0) core_clk = 1'b1;
            #(PERIOD_NS / 2.0) core_clk = 1'b0;
        end
    endtask

    task automatic pulse_scan();
        repeat (PULSES) begin
            #(PERIOD_NS / 2.0) scan_clk = 1'b1;
            #(PERIOD_NS / 2.0) scan_clk = 1'b0;
        end
    endtask

    // ==========================================================================
    // Capture, shift, capture
    // ==========================================================================

    // With +park_high the scan clock stands high when scan_en rises after a
    // capture, as the integration notes once allowed. That breaks the rule
    // of both clocks low, and the run must then fail on the extra edge.
    int errors = 0;
    bit park_high;

    task automatic change_scan_en(input logic value, input string what);
        int  start_count;
        bit  parked;
        start_count = edges;
        parked = park_high && value;
        if (parked) scan_clk = 1'b1;
        #(PERIOD_NS);
        scan_en = value;
        #(PERIOD_NS);
        if (parked) scan_clk = 1'b0;
        #(PERIOD_NS);
        if (edges != start_count) begin
            errors++;
            $display("CLOCK MUX %s: %0d extra rising edges", what, edges - start_count);
        end
    endtask

    initial begin
        int expected;
        park_high = $test$plusargs("park_high");
        #(PERIOD_NS);

        pulse_core();
        change_scan_en(1'b1, "scan_en rising");
        pulse_scan();
        change_scan_en(1'b0, "scan_en falling");
        pulse_core();

        expected = 3 * PULSES;
        if (errors == 0 && edges != expected) begin
            errors++;
            $display("CLOCK MUX: %0d rising edges, expected %0d", edges, expected);
        end
        if (errors == 0) begin
            $display("CLOCK MUX PASS: %0d rising edges for %0d clock pulses", edges, expected);
        end else begin
            $error("CLOCK MUX FAIL: %0d scan_en changes gave extra edges", errors);
        end
        $finish;
    end

endmodule
