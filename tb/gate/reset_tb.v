// ============================================================================
// reset_tb.v  four-state reset check on the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

    // ------------------------------------------------------------------------
    // Clocks and run length
    // ------------------------------------------------------------------------

    localparam real    CLK_PERIOD   = 12.307;
    localparam real    RING_PERIOD  = 100.0;
    localparam real    RING_PHASE   = 3.3;
    localparam integer RESET_CYCLES = 2;
    localparam integer RUN_CYCLES   = 2000;
    localparam integer REPORT_LIMIT = 10;

    reg clk      = 1'b0;
    reg clk_ring = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = !clk;

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg         rst_n        = 1'b0;
    reg         rst_ring_n   = 1'b0;
    reg         sample_valid = 1'b0;
    reg  [35:0] sample_data  = 36'd0;
    reg         report_ready = 1'b1;
    reg         ring_in      = 1'b0;
    reg         ring_shift   = 1'b0;
    reg         ring_load    = 1'b0;
    reg         scan_mode    = 1'b0;
    reg         scan_en      = 1'b0;
    reg  [7:0]  scan_in      = 8'd0;

    wire        sample_ready;
    wire        report_valid;
    wire [31:0] report_data;
    wire        report_first;
    wire        ring_out;
    wire [7:0]  scan_out;

    kottayam_abd dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_ready (sample_ready),
        .sample_data  (sample_data),
        .report_valid (report_valid),
        .report_ready (report_ready),
        .report_data  (report_data),
        .report_first (report_first),
        .clk_ring     (clk_ring),
        .rst_ring_n   (rst_ring_n),
        .ring_in      (ring_in),
        .ring_shift   (ring_shift),
        .ring_load    (ring_load),
        .ring_out     (ring_out),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both resets are asserted at time zero and held for their minimum of two
    // cycles of their own clock, plus a quarter cycle so that each is released
    // away from any edge.
    reg core_checked = 1'b0;
    reg ring_checked = 1'b0;

    initial begin
        #(RESET_CYCLES * CLK_PERIOD + CLK_PERIOD / 4.0);
        rst_n = 1'b1;
    end

    initial begin
        #(RING_PHASE + RESET_CYCLES * RING_PERIOD + RING_PERIOD / 4.0);
        rst_ring_n = 1'b1;
    end

    always @(posedge rst_n)      core_checked <= 1'b1;
    always @(posedge rst_ring_n) ring_checked <= 1'b1;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors      = 0;
    integer core_edges  = 0;
    integer ring_edges  = 0;
    integer core_cycles = 0;
    integer ring_cycles = 0;

    task report_error(input [8*16-1:0] name, input value);
        begin
            errors = errors + 1;
            if (errors <= REPORT_LIMIT)
                $display("reset_tb: %0.3f ns  %0s is %b", $realtime, name, value);
        end
    endtask

    task check_core;
        begin
            core_edges = core_edges + 1;
            if (^sample_ready === 1'bx)  report_error("sample_ready", sample_ready);
            if (^report_valid === 1'bx)  report_error("report_valid", report_valid);
            if (^report_first === 1'bx)  report_error("report_first", report_first);
            if (report_valid === 1'b1 && ^report_data === 1'bx)
                report_error("report_data", ^report_data);
        end
    endtask

    task check_ring;
        begin
            ring_edges = ring_edges + 1;
            if (^ring_out === 1'bx) report_error("ring_out", ring_out);
        end
    endtask

    integer ready_edge = 0;

    always @(posedge clk) if (core_checked) begin
        core_cycles = core_cycles + 1;
        check_core;
        if (sample_ready === 1'b1 && ready_edge == 0)
            ready_edge = core_cycles - 1;
    end

    always @(negedge clk) if (core_checked) check_core;

    always @(posedge clk_ring) if (ring_checked) begin
        ring_cycles = ring_cycles + 1;
        check_ring;
    end

    always @(negedge clk_ring) if (ring_checked) check_ring;

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    initial begin
        wait (core_checked && ring_checked);
        repeat (RUN_CYCLES) @(posedge clk);
        #1;
        $display("reset_tb: %0d clk cycles, %0d clk_ring cycles, %0d edges checked, %0d unknown, sample_ready rose at edge %0d",
                 core_cycles, ring_cycles, core_edges + ring_edges, errors, ready_edge);
        if (errors == 0)
            $display("reset_tb: PASS");
        else
            $display("reset_tb: FAIL");
        $finish;
    end

endmodule
