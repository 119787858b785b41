// ============================================================================
// scan_tb.v  scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

    `include "chains.vh"

    // ------------------------------------------------------------------------
    // Clocks and run length
    // ------------------------------------------------------------------------

    localparam real    SHIFT_PERIOD = 40.0;
    localparam integer CHAINS       = 8;
    localparam integer RING_CHAIN   = 7;
    localparam integer CYCLES       = LONGEST + PATTERN_BITS;
    localparam integer SEARCH       = 64;
    localparam integer REPORT_LIMIT = 5;

    // The ring clock runs a quarter period behind the core clock. A chain
    // that mixes the two domains then loses a cycle and fails.
    reg clk      = 1'b0;
    reg clk_ring = 1'b0;

    always #(SHIFT_PERIOD / 2.0) clk = !clk;

    initial begin
        #(SHIFT_PERIOD / 4.0);
        forever #(SHIFT_PERIOD / 2.0) clk_ring = !clk_ring;
    end

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

    wire        sample_ready;
    wire        report_valid;
    wire [31:0] report_data;
    wire        report_first;
    wire        ring_out;
    wire [7:0]  scan_in;
    wire [7:0]  scan_out;

    kottayam_abd dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .sample_valid (1'b0),
        .sample_ready (sample_ready),
        .sample_data  (36'd0),
        .report_valid (report_valid),
        .report_ready (1'b0),
        .report_data  (report_data),
        .report_first (report_first),
        .clk_ring     (clk_ring),
        .rst_ring_n   (1'b1),
        .ring_in      (1'b0),
        .ring_shift   (1'b0),
        .ring_load    (1'b0),
        .ring_out     (ring_out),
        .scan_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // One shifter and checker per chain
    // ------------------------------------------------------------------------

    // Bit n of the pattern enters before rising edge n of the chain's clock
    // and must leave at rising edge n + length, inverted where the chain
    // holds an odd number of inverters.
    reg [CHAINS-1:0] finished = 0;
    reg [CHAINS-1:0] failed   = 0;

    genvar k;
    generate
        for (k = 0; k < CHAINS; k = k + 1) begin : chain
            localparam integer LENGTH = chain_length(k);

            wire    shift_clock = (k == RING_CHAIN) ? clk_ring : clk;
            reg     pattern [0:CYCLES-1];
            reg     observed [0:CYCLES-1];
            reg     data_in;
            integer cycle   = 0;
            integer errors  = 0;
            integer checked = 0;
            integer seed    = 1 + 7919 * k;
            integer position;
            integer offset;
            integer delay;
            reg     matches;

            assign scan_in[k] = data_in;

            initial begin
                for (position = 0; position < CYCLES; position = position + 1)
                    pattern[position] = $random(seed);
                data_in = pattern[0];
            end

            always @(negedge shift_clock)
                if (cycle < CYCLES)
                    data_in <= pattern[cycle];

            always @(posedge shift_clock) begin
                if (cycle < CYCLES) begin
                    observed[cycle] = scan_out[k];
                    if (cycle >= LENGTH) begin
                        checked = checked + 1;
                        if (scan_out[k] !== (pattern[cycle - LENGTH] ^ INVERT[k])) begin
                            errors = errors + 1;
                            if (errors <= REPORT_LIMIT)
                                $display("scan_tb: chain %0d cycle %0d  scan_out %b, expected %b",
                                         k, cycle, scan_out[k], pattern[cycle - LENGTH] ^ INVERT[k]);
                        end
                    end
                    cycle = cycle + 1;
                    if (cycle == CYCLES)
                        finished[k] = 1'b1;
                end
            end

            // Delay actually seen, for the report of a failing chain
            always @(posedge finished[k]) begin
                delay = -1;
                for (offset = 0; offset <= LONGEST + SEARCH && delay < 0; offset = offset + 1) begin
                    matches = 1'b1;
                    for (position = LONGEST + SEARCH; position < CYCLES && matches; position = position + 1)
                        if (observed[position] !== (pattern[position - offset] ^ INVERT[k]))
                            matches = 1'b0;
                    if (matches)
                        delay = offset;
                end
                failed[k] = errors != 0 || checked == 0;
                if (failed[k] && delay >= 0)
                    $display("scan_tb: chain %0d  length %0d  shifts in %0d cycles  %0d of %0d bits wrong  FAILED",
                             k, LENGTH, delay, errors, checked);
                else if (failed[k])
                    $display("scan_tb: chain %0d  length %0d  no shifted copy of the pattern  %0d of %0d bits wrong  FAILED",
                             k, LENGTH, errors, checked);
                else
                    $display("scan_tb: chain %0d  length %0d  shifts in %0d cycles  %0d bits checked",
                             k, LENGTH, delay, checked);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    initial begin
        wait (&finished);
        #1;
        if (failed == 0)
            $display("scan_tb: PASS");
        else
            $display("scan_tb: FAIL");
        $finish;
    end

endmodule
