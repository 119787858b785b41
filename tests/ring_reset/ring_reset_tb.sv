// ============================================================================
// ring_reset_tb.sv  ring reset against the core's copy and snapshot
// ============================================================================

`timescale 1ns/1ps

module ring_reset_tb;

  import abd_pkg::*;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int  SEGMENT_BITS   = 109 + 16 * HYPOTHESES;
  localparam real CLK_HALF_NS    = 6.154;
  localparam real CLK_PERIOD_NS  = 2.0 * CLK_HALF_NS;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real FALL_AFTER_NS  = 1.5;
  localparam int  COPY_CYCLES    = 6;
  localparam int  SEARCH_LIMIT   = 8000;
  localparam int  QUIET_CYCLES   = 9000;
  localparam int  READY_LIMIT    = 200;
  localparam int  ERROR_LIMIT    = 20;

  // An odd number of picoseconds keeps every clk_ring edge off the clk edges,
  // whose times are all even, so the bench never orders two simultaneous edges
  localparam real RING_PHASE_NS  = 3.301;

  typedef logic [SEGMENT_BITS-1:0] segment_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        sample_valid = 1'b0;
  wire         sample_ready;
  logic [35:0] sample_data  = '0;
  wire         report_valid;
  logic        report_ready = 1'b1;
  wire  [31:0] report_data;
  wire         report_first;
  logic        clk_ring     = 1'b0;
  logic        rst_ring_n   = 1'b1;
  logic        ring_in      = 1'b0;
  logic        ring_shift   = 1'b0;
  logic        ring_load    = 1'b0;
  wire         ring_out;
  logic        scan_mode    = 1'b0;
  wire  [7:0]  scan_out;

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
    .scan_en      (1'b0),
    .scan_in      (8'b0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int  cycle       = 0;
  real clk_rise_ns = 0.0;

  initial begin
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk) begin
    cycle++;
    clk_rise_ns = $realtime;
  end

  // ==========================================================================
  // Failures and end of run
  // ==========================================================================

  string case_name   = "power-on";
  int    error_count = 0;
  int    check_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("RING_RESET FAIL case %s at %0.3f ns: %s", case_name, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("RING_RESET FAIL: stopped after %0d errors", error_count);
      $fatal(1);
    end
  endfunction

  function automatic void abort(string message);
    fail(message);
    $display("RING_RESET FAIL: %0d errors, run stopped", error_count);
    $fatal(1);
  endfunction

  function automatic void note(string message);
    $display("%12.3f ns  case %s: %s", $realtime, case_name, message);
  endfunction

  // Watchdog
  initial begin
    real limit_ns = 20.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    abort("watchdog expired");
  end

  // ==========================================================================
  // Segment fields
  // ==========================================================================

  // Default frequency words for three to five hypotheses
  function automatic logic [15:0] default_frequency(int hypothesis);
    int words [3][5] = '{'{-968, 0, 968, 0, 0},
                         '{-1452, -484, 484, 1452, 0},
                         '{-1936, -968, 0, 968, 1936}};
    return 16'(words[HYPOTHESES - 3][hypothesis]);
  endfunction

  function automatic segment_t default_segment();
    segment_t segment = '0;
    segment[36:33] = 4'b1111;
    segment[40:37] = 4'd4;
    segment[44:41] = 4'd12;
    for (int c = 0; c < 4; c++) begin
      segment[45 + 8 * c +: 8] = 8'd144;
      segment[77 + 8 * c +: 8] = 8'b00000001;
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      segment[109 + 16 * h +: 16] = default_frequency(h);
    end
    return segment;
  endfunction

  function automatic segment_t carrier_0_mask(logic [7:0] mask);
    segment_t segment = default_segment();
    segment[77 +: 8] = mask;
    return segment;
  endfunction

  function automatic string status_text(logic [31:0] status);
    return $sformatf("detect_count %0d, drop_count %0d, stall_count %0d",
                     status[15:0], status[23:16], status[31:24]);
  endfunction

  // ==========================================================================
  // Report monitor
  // ==========================================================================

  // Sampled at falling edges, where a word with report_valid moves at the
  // next rising edge because report_ready stays high
  logic [31:0] headers [$];
  int          report_words     = 0;
  int          last_word_cycle  = 0;

  always @(negedge clk) begin
    if (rst_n && report_valid === 1'b1 && report_ready) begin
      report_words++;
      last_word_cycle = cycle + 1;
      if (report_first === 1'b1) begin
        headers.push_back(report_data);
      end
    end
  end

  function automatic int detect_headers(int first);
    int count = 0;
    for (int i = first; i < headers.size(); i++) begin
      count += int'(headers[i][31]);
    end
    return count;
  endfunction

  // Nothing is pending once no report word has moved for longer than a search
  task automatic wait_quiet(string what);
    int start = cycle;
    @(negedge clk);
    while (cycle - ((last_word_cycle > start) ? last_word_cycle : start) < QUIET_CYCLES) begin
      if (cycle - start > 4 * SEARCH_LIMIT + QUIET_CYCLES) begin
        abort($sformatf("%s: reports still moving after %0d cycles", what, cycle - start));
      end
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  int  accept_cycle = 0;
  real accept_ns    = 0.0;

  // Called at a falling edge of clk; returns at the falling edge after the
  // word is taken
  task automatic offer(logic [35:0] word);
    int waited = 0;
    sample_valid = 1'b1;
    sample_data  = word;
    while (sample_ready !== 1'b1) begin
      if (waited == READY_LIMIT) begin
        abort($sformatf("sample_ready low for %0d cycles", READY_LIMIT));
      end
      @(negedge clk);
      waited++;
    end
    accept_cycle = cycle + 1;
    accept_ns    = $realtime + CLK_HALF_NS;
    @(negedge clk);
    sample_valid = 1'b0;
  endtask

  // Strobe word of carrier 0 with zero samples
  function automatic logic [35:0] strobe_word(bit frame);
    return {frame, 1'b1, 2'd0, 32'd0};
  endfunction

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  // Called at a falling edge of clk_ring. Reads bit i before shift i, and
  // shifts in value, or the bit just read when rotate is set.
  task automatic ring_shift_through(segment_t value, bit rotate, output segment_t seen);
    for (int i = 0; i < SEGMENT_BITS; i++) begin
      seen[i]    = ring_out;
      ring_shift = 1'b1;
      ring_in    = rotate ? ring_out : value[i];
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    ring_in    = 1'b0;
  endtask

  task automatic ring_write(segment_t value);
    segment_t seen;
    ring_shift_through({value[SEGMENT_BITS-1:32], 32'd0}, 1'b0, seen);
  endtask

  // Called at a falling edge of clk_ring; the load acts at the next rising edge
  task automatic ring_load_once();
    ring_load = 1'b1;
    @(negedge clk_ring);
    ring_load = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    #1.0;
    rst_n      = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_ring);
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);
  endtask

  // Returns at the falling edge of clk_ring after the ring's own load
  task automatic ring_reset(int low_cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (low_cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_ring);
  endtask

  // ==========================================================================
  // Case 1: configuration kept through a ring reset
  // ==========================================================================

  function automatic string slot_list(int first, int last);
    string text = "";
    for (int i = first; i < last; i++) begin
      text = {text, (i == first) ? "" : " ", $sformatf("%0d", headers[i][28:26])};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic void expect_slots(int first, int wanted [$], string meaning);
    string wanted_text = "";
    bit    match       = headers.size() - first == wanted.size();
    check_count++;
    for (int i = 0; i < wanted.size(); i++) begin
      wanted_text = {wanted_text, (i == 0) ? "" : " ", $sformatf("%0d", wanted[i])};
      if (match && (headers[first + i][28:26] != 3'(wanted[i]) || headers[first + i][30:29] != 2'd0)) begin
        match = 1'b0;
      end
    end
    if (!match) begin
      fail($sformatf("reports for timeslots %s, expected %s: %s",
                     slot_list(first, headers.size()), wanted_text, meaning));
    end else begin
      note($sformatf("reports for timeslots %s as expected", wanted_text));
    end
  endfunction

  // Reports are observed at the ports, a search being short against the run.
  // Word w3 comes during the ring reset and requests timeslot 0 exactly when
  // mask bit 0 is set in the core's copy. Word w4 comes at the last clk edge
  // before the own load and requests timeslot 1 when bit 1 is set. Word w5
  // comes 7 clk edges after the own load and requests timeslot 2 only if the
  // copy still holds the loaded mask rather than the defaults.
  task automatic case_configuration(string name, logic [7:0] mask, int loads);
    int  first;
    int  wanted [$];
    int  fall_cycle;
    int  own_load_cycle;
    real own_load_ns;
    bit  second_edge_passed;
    bit  own_load_passed;

    case_name = name;
    note($sformatf("slot_mask[0] %02h, %0d load(s) before the ring reset", mask, loads));

    ring_reset(4);
    ring_write(carrier_0_mask(mask));
    ring_load_once();
    for (int i = 1; i < loads; i++) begin
      @(negedge clk_ring);
      ring_load_once();
    end
    repeat (2) @(negedge clk_ring);

    core_reset(2);
    offer(strobe_word(1'b1));
    offer(strobe_word(1'b0));
    first = headers.size();

    second_edge_passed = 1'b0;
    own_load_passed    = 1'b0;
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    fall_cycle = cycle;
    fork
      begin
        repeat (12) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        repeat (2) @(posedge clk_ring);
        own_load_ns        = $realtime + RING_PERIOD_NS;
        second_edge_passed = 1'b1;
        @(posedge clk_ring);
        own_load_cycle  = cycle;
        own_load_passed = 1'b1;
      end
      begin
        repeat (20) @(negedge clk);
        offer(strobe_word(1'b0));
        check_count++;
        if (accept_cycle - fall_cycle < 10 || accept_cycle - fall_cycle > 40) begin
          fail($sformatf("w3 taken %0d clk edges after the fall, not 10 to 40", accept_cycle - fall_cycle));
        end

        wait (second_edge_passed);
        @(negedge clk);
        while ($realtime + CLK_HALF_NS + CLK_PERIOD_NS < own_load_ns) begin
          @(negedge clk);
        end
        offer(strobe_word(1'b0));
        check_count++;
        if (accept_ns > own_load_ns) begin
          fail("w4 taken after the own load edge");
        end

        wait (own_load_passed);
        while (cycle < own_load_cycle + COPY_CYCLES) begin
          @(negedge clk);
        end
        offer(strobe_word(1'b0));
        check_count++;
        if (accept_cycle != own_load_cycle + COPY_CYCLES + 1) begin
          fail($sformatf("w5 taken %0d clk edges after the own load, not %0d",
                         accept_cycle - own_load_cycle, COPY_CYCLES + 1));
        end
      end
    join

    wait_quiet("w3 to w5");
    wanted = {};
    if (mask[0]) wanted.push_back(0);
    if (mask[1]) wanted.push_back(1);
    expect_slots(first, wanted,
                 "w3 requests timeslot 0 only with bit 0 of the copy, w4 timeslot 1 only with bit 1, and w5 never, after the defaults");

    // Frame start again, so the defaults' bit 0 shows as a request
    first = headers.size();
    @(negedge clk);
    offer(strobe_word(1'b1));
    offer(strobe_word(1'b0));
    offer(strobe_word(1'b0));
    wait_quiet("w6 to w8");
    wanted = {0};
    expect_slots(first, wanted, "with the defaults w8 requests timeslot 0");
  endtask

  // ==========================================================================
  // Case 2: load at edge E just before a ring reset
  // ==========================================================================

  // First rising edge of clk after time_ns
  function automatic real next_clk_rise(real time_ns);
    real rise = clk_rise_ns;
    while (rise <= time_ns) begin
      rise += CLK_PERIOD_NS;
    end
    return rise;
  endfunction

  // Drops are the cheapest counter move. After a core reset the third and
  // fourth strobe words fill the carrier's two places and every further one
  // is dropped.
  task automatic case_snapshot(int index, int offset_cycles, int drops);
    int          first;
    logic [31:0] expected;
    logic [31:0] captured_before;
    real         fall_ns;
    real         rise_before_fall;
    segment_t    seen;

    case_name = $sformatf("2.%0d", index);
    note($sformatf("rst_ring_n falls %0.1f ns plus %0d clk cycles after E, %0d drops",
                   FALL_AFTER_NS, offset_cycles, drops));

    core_reset(2);
    @(negedge clk_ring);
    ring_write(carrier_0_mask(8'hFF));
    ring_load_once();
    repeat (2) @(negedge clk_ring);

    // The core reset cleared the counters, so this load's copy captured 0
    captured_before = '0;

    first = headers.size();
    @(negedge clk);
    offer(strobe_word(1'b1));
    repeat (3 + drops) offer(strobe_word(1'b0));
    wait_quiet("drop traffic");
    check_count++;
    if (headers.size() - first != 2) begin
      fail($sformatf("%0d reports from the drop traffic, expected 2", headers.size() - first));
    end
    expected = {8'd0, 8'(drops), 16'(detect_headers(first))};

    // Edge E leaves at least 3 ns to the next clk edge
    @(negedge clk_ring);
    while (next_clk_rise($realtime + RING_PERIOD_NS / 2.0) - ($realtime + RING_PERIOD_NS / 2.0) < 2.0 * FALL_AFTER_NS) begin
      @(negedge clk_ring);
    end
    ring_load = 1'b1;
    @(posedge clk_ring);

    fork
      begin
        @(negedge clk_ring);
        ring_load = 1'b0;
      end
      begin
        // Precondition read inside the ring, since E is defined by its toggle
        #(FALL_AFTER_NS / 3.0);
        check_count++;
        if (dut.u_ring.load_toggle !== 1'b1) begin
          fail("load toggle not 1 after E, so E is not a load from 0 to 1");
        end
        rise_before_fall = clk_rise_ns;
        #(FALL_AFTER_NS * 2.0 / 3.0 + offset_cycles * CLK_PERIOD_NS);
        rst_ring_n = 1'b0;
        fall_ns    = $realtime;
        if (offset_cycles == 0 && clk_rise_ns != rise_before_fall) begin
          fail("a clk edge came between E and the fall of rst_ring_n");
        end
      end
    join

    // Low for 2 clk_ring cycles, then the readback load at the own load edge
    while ($realtime < fall_ns + 2.0 * RING_PERIOD_NS) begin
      @(negedge clk_ring);
    end
    rst_ring_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_load_once();
    ring_shift_through('0, 1'b1, seen);

    check_count++;
    if (seen[31:0] !== expected) begin
      fail($sformatf("readback %s, expected %s as the reset fell%s",
                     status_text(seen[31:0]), status_text(expected),
                     (seen[31:0] === captured_before) ? ", which is the capture before E" : ""));
    end else begin
      note($sformatf("readback %s", status_text(seen[31:0])));
    end
    check_count++;
    if (seen[SEGMENT_BITS-1:32] !== default_segment() >> 32) begin
      fail("configuration fields of the readback are not the defaults");
    end
    repeat (2) @(negedge clk_ring);
  endtask

  // ==========================================================================
  // Case 3: load toggle seen before the ring reset's release
  // ==========================================================================

  // In scan mode the ring reset bypasses its synchronizer, so the ring's own
  // load can follow the release within a clk cycle. The first stage of the
  // core's ring reset synchronizer is held for one more clk edge, as a late
  // resolution of that stage would hold it, so that the core sees the toggle
  // a cycle before it sees the ring running. The core must still take the
  // defaults from that load. The copy is read inside the design, since the
  // report path plays no part here.
`ifndef RING_RESET_WITHOUT_RUNNING_SYNC
  task automatic case_late_release();
    case_name = "3";
    ring_reset(4);
    ring_write(carrier_0_mask(8'hFE));
    ring_load_once();
    repeat (2) @(negedge clk_ring);
    check_count++;
    if (dut.u_ring.config_slot_mask[0] !== 8'hFE) begin
      fail($sformatf("slot_mask[0] of the copy is %02h before the ring reset, expected fe",
                     dut.u_ring.config_slot_mask[0]));
    end

    scan_mode = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    #(RING_PERIOD_NS / 2.0 - 1.0);
    force dut.u_ring.u_running_sync.stage_1 = 1'b0;
    rst_ring_n = 1'b1;
    wait (dut.u_ring.u_toggle_sync.stage_1 === 1'b1);
    #0.1;
    release dut.u_ring.u_running_sync.stage_1;
    repeat (2 * COPY_CYCLES) @(posedge clk);
    #0.1;
    check_count++;
    if (dut.u_ring.config_slot_mask[0] !== 8'h01) begin
      fail($sformatf("slot_mask[0] of the copy is %02h after the own load, expected the default 01",
                     dut.u_ring.config_slot_mask[0]));
    end else begin
      note("defaults taken from an own load seen before the ring reset's release");
    end
    @(negedge clk_ring);
    scan_mode = 1'b0;
  endtask
`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int offsets [6] = '{0, 1, 2, 3, 4, 6};

    if (HYPOTHESES < 3 || HYPOTHESES > 5) begin
      abort($sformatf("no default frequency words for %0d hypotheses", HYPOTHESES));
    end
    note($sformatf("clk %0.3f ns, clk_ring %0.1f ns, segment of %0d bits",
                   CLK_PERIOD_NS, RING_PERIOD_NS, SEGMENT_BITS));
    power_on();

    case_configuration("1a", 8'hFE, 1);
    case_configuration("1b", 8'hFE, 2);
    case_configuration("1c", 8'hFF, 1);

    case_name = "2";
    ring_reset(4);
    foreach (offsets[i]) begin
      case_snapshot(i, offsets[i], i + 1);
    end

`ifndef RING_RESET_WITHOUT_RUNNING_SYNC
    case_late_release();
`endif

    if (error_count != 0) begin
      $display("RING_RESET FAIL: %0d errors in %0d checks", error_count, check_count);
      $fatal(1);
    end
    $display("RING_RESET PASS: %0d checks", check_count);
    $finish;
  end

endmodule
