// ============================================================================
// kottayam_abd_tb.sv  self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module kottayam_abd_tb;

  import abd_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int  SEGMENT_BITS   = 109 + 16 * HYPOTHESES;
  localparam int  MAX_WORDS      = 32768;
  localparam int  MAX_EXPECTED   = 4096;
  localparam int  MAX_SEGMENTS   = 16;
  localparam int  MAX_REQUESTS   = 8192;
  localparam int  SEARCH_LIMIT   = 8000;
  localparam int  ECHO_DELAY     = 8;
  localparam int  ECHO_OUTSIDE   = 3;
  localparam int  COPY_CYCLES    = 6;
  localparam int  NOMINAL_PERIOD = 75;
  localparam int  QUIET_CYCLES   = 9000;
  localparam int  TIMESLOT       = 46875;
  localparam int  ERROR_LIMIT    = 25;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real RING_PHASE_NS  = 3.3;

  typedef logic [SEGMENT_BITS-1:0] segment_t;

  typedef enum int {SCORE_IGNORE, SCORE_STRUCTURE, SCORE_EXACT, SCORE_SUBSEQUENCE, SCORE_ECHO} score_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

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
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = '0;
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period_ns = 12.307;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Ring clock starts off phase, so its edges drift against clk
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Failures and end of run
  // ==========================================================================

  string test_name    = "workload";
  int    error_count  = 0;
  int    cycle        = 0;
  int    figure_search  = -1;
  int    figure_latency = -1;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns  %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (test_name == "workload" && figure_search >= 0)
      $display("FIGURE search_cycles %0d", figure_search);
    if (test_name == "echo" && figure_latency >= 0)
      $display("FIGURE sample_latency_cycles %0d", figure_latency);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_ns = 12.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog expired");
    finish_run();
  end

  // ==========================================================================
  // Ring segment fields
  // ==========================================================================

  function automatic logic [15:0] default_frequency(int hypothesis);
    real hertz = (hypothesis - (HYPOTHESES - 1) / 2.0) * 500.0;
    real step  = hertz * 1048576.0 / (1625000.0 / 3.0);
    int  word  = (step < 0.0) ? -$rtoi(-step + 0.5) : $rtoi(step + 0.5);
    return 16'(word);
  endfunction

  function automatic segment_t default_segment();
    segment_t segment = '0;
    segment[36:33] = 4'b1111;
    segment[40:37] = 4'd4;
    segment[44:41] = 4'd12;
    for (int c = 0; c < 4; c++) begin
      segment[45 + 8 * c +: 8] = 8'd144;
      segment[77 + 8 * c +: 8] = 8'h01;
    end
    for (int h = 0; h < HYPOTHESES; h++)
      segment[109 + 16 * h +: 16] = default_frequency(h);
    return segment;
  endfunction

  // Every field away from its default, so a core left on it cannot pass a search
  function automatic segment_t stray_segment(bit echo);
    segment_t segment = default_segment();
    segment[32]    = echo;
    segment[36:33] = 4'b0101;
    segment[40:37] = 4'd7;
    segment[44:41] = 4'd9;
    for (int c = 0; c < 4; c++) begin
      segment[45 + 8 * c +: 8] = 8'd255;
      segment[77 + 8 * c +: 8] = 8'h06;
    end
    for (int h = 0; h < HYPOTHESES; h++)
      segment[109 + 16 * h +: 16] = 16'(311 * h - 777);
    return segment;
  endfunction

  function automatic segment_t with_echo(segment_t segment, bit echo);
    segment[32] = echo;
    return segment;
  endfunction

  function automatic segment_t without_status(segment_t segment);
    segment[31:0] = '0;
    return segment;
  endfunction

  function automatic bit field_echo(segment_t segment);
    return segment[32];
  endfunction

  function automatic bit field_enable(segment_t segment, int carrier);
    return segment[33 + carrier];
  endfunction

  function automatic bit field_mask(segment_t segment, int carrier, int slot);
    return segment[77 + 8 * carrier + slot];
  endfunction

  function automatic logic [15:0] field_frequency(segment_t segment, int hypothesis);
    return segment[109 + 16 * hypothesis +: 16];
  endfunction

  // ==========================================================================
  // Test case files
  // ==========================================================================

  logic [35:0] stimulus [0:MAX_WORDS-1];
  logic [32:0] expected [0:MAX_EXPECTED-1];
  logic [47:0] segments [0:MAX_SEGMENTS-1];
  segment_t    configs  [0:MAX_SEGMENTS-1];

  int segment_count;
  int segment_first_word     [MAX_SEGMENTS];
  int segment_words          [MAX_SEGMENTS];
  int segment_first_expected [MAX_SEGMENTS];
  int segment_expected       [MAX_SEGMENTS];
  int case_words;
  int case_expected;

  task automatic read_case(string name);
    string folder = {"tests/cases/", name};
    for (int s = 0; s < MAX_SEGMENTS; s++)
      segments[s] = '1;
    $readmemh({folder, "/segments.hex"}, segments);
    $readmemh({folder, "/configs.hex"}, configs);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    segment_count = 0;
    case_expected = 0;
    case_words    = 0;
    while (segment_count < MAX_SEGMENTS && segments[segment_count] !== '1) begin
      segment_first_word[segment_count]     = int'(segments[segment_count][47:32]);
      segment_words[segment_count]          = int'(segments[segment_count][31:16]);
      segment_expected[segment_count]       = int'(segments[segment_count][15:0]);
      segment_first_expected[segment_count] = case_expected;
      case_expected += segment_expected[segment_count];
      case_words = segment_first_word[segment_count] + segment_words[segment_count];
      segment_count++;
    end
    if (segment_count == 0)
      fail({"no segments read from ", folder});
    if (case_words > MAX_WORDS || case_expected > MAX_EXPECTED)
      fail({"case too large for the bench arrays: ", folder});
    note($sformatf("case %s: %0d segments, %0d words, %0d expected report words",
                   name, segment_count, case_words, case_expected));
  endtask

  // ==========================================================================
  // Core configuration as the bench expects the core to hold it
  // ==========================================================================

  segment_t core_config   = default_segment();
  segment_t ring_config   = default_segment();
  bit       copy_pending  = 1'b0;
  segment_t copy_value;
  int       copy_cycle;

  // ==========================================================================
  // Core domain monitor
  // ==========================================================================

  score_mode_t score_mode       = SCORE_IGNORE;
  bit          track_requests   = 1'b0;
  bit          armed            = 1'b0;
  int          edges_since_release = 0;
  bit          first_after_reset = 1'b1;

  // Stream bookkeeping
  int          accepted_total   = 0;
  int          taken_total      = 0;
  int          last_take_cycle  = 0;
  int          ready_low_cycle  = 0;
  bit          report_waiting   = 1'b0;
  logic [32:0] waiting_word;

  // Request model of the interface datasheet, section 3.2
  bit          carrier_numbered [4];
  int          carrier_slot     [4];
  bit          history_numbered [4][2];
  int          history_slot     [4][2];
  int          request_carrier  [MAX_REQUESTS];
  int          request_slot     [MAX_REQUESTS];
  int          request_cycle    [MAX_REQUESTS];
  int          request_head     = 0;
  int          request_tail     = 0;
  int          requests_since_reset = 0;

  // Report structure and scoring
  int          words_left       = 0;
  int          word_index       = 0;
  logic [31:0] current_header;
  int          reports_since_reset = 0;
  int          detects_since_reset = 0;
  int          previous_report_end = 0;
  int          expected_next    = 0;
  int          expected_end     = 0;
  bit          subsequence_lost = 1'b0;
  int          missing_reports  = 0;
  bit          extra_reports    = 1'b0;
  segment_t    case_config;
  bit          report_expected  = 1'b1;
  int          extra_seen       = 0;

  // Echo words
  logic [32:0] echo_queue [$];
  bit          echo_in_flight   = 1'b0;
  bit          echo_rise_seen   = 1'b0;
  bit          echo_ready_due   = 1'b0;
  int          echo_accept_cycle = 0;
  int          echo_delay       = 0;
  int          echo_words       = 0;

  function automatic void clear_core_model();
    for (int c = 0; c < 4; c++) begin
      carrier_numbered[c]    = 1'b0;
      carrier_slot[c]        = 0;
      history_numbered[c][0] = 1'b0;
      history_numbered[c][1] = 1'b0;
      history_slot[c][0]     = 0;
      history_slot[c][1]     = 0;
    end
    request_head         = request_tail;
    requests_since_reset = 0;
    reports_since_reset  = 0;
    detects_since_reset  = 0;
    previous_report_end  = 0;
    words_left           = 0;
    report_waiting       = 1'b0;
    first_after_reset    = 1'b1;
    echo_in_flight       = 1'b0;
    echo_ready_due       = 1'b0;
    echo_queue.delete();
  endfunction

  function automatic void note_sample(logic [35:0] word);
    int carrier = int'(word[33:32]);
    accepted_total++;
    if (word[34]) begin
      if (history_numbered[carrier][1] &&
          field_mask(core_config, carrier, history_slot[carrier][1]) &&
          field_enable(core_config, carrier) &&
          !field_echo(core_config)) begin
        if (request_tail < MAX_REQUESTS) begin
          request_carrier[request_tail] = carrier;
          request_slot[request_tail]    = history_slot[carrier][1];
          request_cycle[request_tail]   = cycle;
          request_tail++;
        end else begin
          fail("request table of the bench is full");
        end
        requests_since_reset++;
      end
      if (word[35]) begin
        carrier_numbered[carrier] = 1'b1;
        carrier_slot[carrier]     = 0;
      end else begin
        carrier_slot[carrier] = (carrier_slot[carrier] + 1) % 8;
      end
      history_numbered[carrier][1] = history_numbered[carrier][0];
      history_slot[carrier][1]     = history_slot[carrier][0];
      history_numbered[carrier][0] = carrier_numbered[carrier];
      history_slot[carrier][0]     = carrier_slot[carrier];
    end
    if (score_mode == SCORE_ECHO) begin
      if (echo_in_flight)
        fail("a second word was accepted in echo mode before the first echo word was taken");
      echo_queue.push_back({1'b1, word[31:0]});
      echo_in_flight    = 1'b1;
      echo_rise_seen    = 1'b0;
      echo_accept_cycle = cycle;
    end
  endfunction

  function automatic void complete_report();
    int start;
    int search;
    reports_since_reset++;
    if (current_header[31])
      detects_since_reset++;
    if (track_requests) begin
      if (request_head >= request_tail) begin
        fail($sformatf("report %08h has no request in the request model", current_header));
      end else begin
        if (int'(current_header[30:29]) != request_carrier[request_head] ||
            int'(current_header[28:26]) != request_slot[request_head])
          fail($sformatf("report %08h is for carrier %0d timeslot %0d, the next request is carrier %0d timeslot %0d",
                         current_header, current_header[30:29], current_header[28:26],
                         request_carrier[request_head], request_slot[request_head]));
        start  = (request_cycle[request_head] > previous_report_end) ? request_cycle[request_head]
                                                                     : previous_report_end;
        search = cycle - start;
        if (ready_low_cycle < start) begin
          if (search > figure_search)
            figure_search = search;
          if (search > SEARCH_LIMIT)
            fail($sformatf("search of carrier %0d timeslot %0d took %0d cycles",
                           request_carrier[request_head], request_slot[request_head], search));
        end
        request_head++;
      end
    end
    previous_report_end = cycle;
  endfunction

  function automatic void check_structure(logic [32:0] word);
    if (word[32]) begin
      int  words    = int'(word[3:0]);
      bit  detect   = word[31];
      int  sync_sequence = int'(word[25:24]);
      if (words_left != 0)
        fail($sformatf("report_first with %0d words of the previous report outstanding", words_left));
      current_header = word[31:0];
      word_index     = 0;
      if (!((words == 1 && !detect && sync_sequence == 3) || (words == 11 && detect && sync_sequence != 3)))
        fail($sformatf("header %08h: words, detect and sync_sequence disagree", word[31:0]));
      if (int'(word[23:21]) >= HYPOTHESES || int'(word[20:12]) > 335)
        fail($sformatf("header %08h: hypothesis or lag out of range", word[31:0]));
      words_left = (words == 11) ? 10 : 0;
      if (words_left == 0)
        complete_report();
    end else if (words_left == 0) begin
      fail($sformatf("report word %08h without a header", word[31:0]));
    end else begin
      word_index++;
      words_left--;
      if (word_index == 1) begin
        if (word[31:16] !== field_frequency(core_config, int'(current_header[23:21])))
          fail($sformatf("frequency word %08h: seed is not the frequency word of hypothesis %0d",
                         word[31:0], current_header[23:21]));
      end else begin
        for (int b = 0; b < 4; b++)
          if (word[8 * b +: 8] == 8'h00 || word[8 * b +: 8] == 8'h80)
            fail($sformatf("soft-bit word %08h holds 0 or -128", word[31:0]));
      end
      if (words_left == 0)
        complete_report();
    end
  endfunction

  function automatic void score_exact(logic [32:0] word);
    if (expected_next >= expected_end) begin
      fail($sformatf("unexpected report word %09h", word));
    end else begin
      if (word !== expected[expected_next])
        fail($sformatf("report word %0d: expected %09h, seen %09h", expected_next,
                       expected[expected_next], word));
      expected_next++;
    end
  endfunction

  // Reports may go missing through drops, so each header is looked up further on
  function automatic void score_subsequence(logic [32:0] word);
    if (word[32]) begin
      int found = expected_next;
      while (found < expected_end && expected[found] !== word)
        found++;
      if (found >= expected_end) begin
        fail($sformatf("report header %09h is not in the rest of the expected list", word));
        subsequence_lost = 1'b1;
      end else begin
        for (int k = expected_next; k < found; k++)
          if (expected[k][32])
            missing_reports++;
        expected_next    = found + 1;
        subsequence_lost = 1'b0;
      end
    end else if (!subsequence_lost) begin
      if (expected_next >= expected_end || expected[expected_next][32] || word !== expected[expected_next])
        fail($sformatf("report word %09h does not continue the expected report", word));
      else
        expected_next++;
    end
  endfunction

  function automatic void score_echo(logic [32:0] word);
    logic [32:0] wanted;
    if (echo_queue.size() == 0) begin
      fail($sformatf("report word %09h with no echo outstanding", word));
    end else begin
      wanted = echo_queue.pop_front();
      if (word !== wanted)
        fail($sformatf("echo word: expected %09h, seen %09h", wanted, word));
      echo_words++;
    end
    echo_in_flight = 1'b0;
    echo_ready_due = 1'b1;
  endfunction

  function automatic void note_report_word(logic [32:0] word);
    taken_total++;
    last_take_cycle = cycle;
    if (first_after_reset && !word[32])
      fail($sformatf("first report word after a core reset (%09h) lacks report_first", word));
    first_after_reset = 1'b0;
    case (score_mode)
      SCORE_STRUCTURE:
        check_structure(word);
      SCORE_EXACT: begin
        if (word[32])
          report_expected = !extra_reports ||
                            (request_head < request_tail &&
                             field_mask(case_config, request_carrier[request_head], request_slot[request_head]));
        if (word[32] && !report_expected)
          extra_seen++;
        check_structure(word);
        if (report_expected)
          score_exact(word);
      end
      SCORE_SUBSEQUENCE: begin
        check_structure(word);
        score_subsequence(word);
      end
      SCORE_ECHO:
        score_echo(word);
      default: ;
    endcase
  endfunction

  // Scan mode bypasses the two synchronizer stages of both resets
  function automatic int first_transfer_edge();
    return scan_mode ? 2 : 4;
  endfunction

  function automatic int first_ring_edge();
    return scan_mode ? 1 : 3;
  endfunction

  always @(negedge rst_n) begin
    #0.1;
    if (armed && !rst_n && (sample_ready !== 1'b0 || report_valid !== 1'b0))
      fail("sample_ready or report_valid high just after rst_n fell");
  end

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (copy_pending && cycle - copy_cycle >= COPY_CYCLES) begin
      core_config  = copy_value;
      copy_pending = 1'b0;
    end

    if (!rst_n) begin
      if (armed && (sample_ready !== 1'b0 || report_valid !== 1'b0))
        fail("sample_ready or report_valid high during core reset");
      edges_since_release = 0;
      clear_core_model();
    end else begin
      edges_since_release++;

      // Leaving reset
      if (armed && edges_since_release < first_transfer_edge() &&
          (sample_ready !== 1'b0 || report_valid !== 1'b0))
        fail($sformatf("sample_ready or report_valid high at edge %0d after rst_n rose", edges_since_release));
      if (armed && edges_since_release == first_transfer_edge() && sample_ready !== 1'b1)
        fail($sformatf("sample_ready not high at edge %0d after rst_n rose", first_transfer_edge()));
      if (edges_since_release == 2) begin
        copy_value   = ring_config;
        copy_cycle   = cycle;
        copy_pending = 1'b1;
      end

      // Outputs known
      if (armed && edges_since_release > 3) begin
        if ($isunknown({sample_ready, report_valid}))
          fail("sample_ready or report_valid unknown");
        if (report_valid === 1'b1 && $isunknown({report_first, report_data}))
          fail("report word unknown while report_valid is high");
      end

      // Report stream held while waiting
      if (report_waiting) begin
        if (report_valid !== 1'b1)
          fail("report_valid fell before the word was taken");
        else if ({report_first, report_data} !== waiting_word)
          fail($sformatf("report word changed from %09h to %09h while waiting",
                         waiting_word, {report_first, report_data}));
      end
      report_waiting = (report_valid === 1'b1) && !report_ready;
      waiting_word   = {report_first, report_data};
      if (!report_ready)
        ready_low_cycle = cycle;

      // Echo timing
      if (echo_ready_due) begin
        if (sample_ready !== 1'b1)
          fail("sample_ready did not rise at the edge at which the echo word was taken");
        echo_ready_due = 1'b0;
      end
      if (echo_in_flight) begin
        if (sample_ready !== 1'b0)
          fail("sample_ready high while an echo word is in flight");
        if (!echo_rise_seen && report_valid === 1'b1) begin
          echo_delay     = cycle - 1 - echo_accept_cycle;
          echo_rise_seen = 1'b1;
          if (echo_delay - ECHO_OUTSIDE > figure_latency)
            figure_latency = echo_delay - ECHO_OUTSIDE;
          if (echo_delay != ECHO_DELAY)
            fail($sformatf("echo word: report_valid rose %0d edges after the accepting edge, not %0d",
                           echo_delay, ECHO_DELAY));
        end
      end

      if (sample_valid && sample_ready === 1'b1)
        note_sample(sample_data);
      if (report_valid === 1'b1 && report_ready)
        note_report_word({report_first, report_data});
    end
  end

  // ==========================================================================
  // Ring domain monitor
  // ==========================================================================

  segment_t ring_model        = default_segment();
  segment_t ring_known        = '1;
  int       ring_edges        = 0;
  bit       snapshot_known    = 1'b0;
  logic [31:0] snapshot_value = '0;
  bit       ring_armed        = 1'b0;

  function automatic void ring_clear();
    ring_model  = default_segment();
    ring_known  = '1;
    ring_config = default_segment();
  endfunction

  function automatic void ring_copy_to_core();
    copy_value   = ring_config;
    copy_cycle   = cycle;
    copy_pending = 1'b1;
  endfunction

  always @(negedge rst_ring_n) begin
    ring_clear();
    #0.1;
    if (ring_armed && !rst_ring_n && ring_out !== 1'b0)
      fail("ring_out not 0 just after rst_ring_n fell");
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_armed && ring_out !== 1'b0)
        fail("ring_out not 0 during ring reset");
      ring_edges = 0;
      ring_clear();
    end else begin
      ring_edges++;
      if (ring_armed && ring_known[0] && ring_out !== ring_model[0])
        fail($sformatf("ring_out is %b, the segment model holds %b at bit 0 (ring edge %0d after reset)",
                       ring_out, ring_model[0], ring_edges));
      if (ring_edges == first_ring_edge())
        ring_copy_to_core();
      if (ring_edges >= first_ring_edge()) begin
        if (ring_load) begin
          ring_config = without_status(ring_model);
          ring_model[31:0] = snapshot_value;
          ring_known[31:0] = snapshot_known ? '1 : '0;
          ring_copy_to_core();
        end else if (ring_shift) begin
          ring_model = {ring_in, ring_model[SEGMENT_BITS-1:1]};
          ring_known = {1'b1, ring_known[SEGMENT_BITS-1:1]};
        end
      end
    end
  end

  // ==========================================================================
  // Report stream driver
  // ==========================================================================

  ready_mode_t ready_mode    = READY_HIGH;
  int          ready_percent = 100;
  int          ready_hold_at = 32'h7fff_ffff;

  initial forever begin
    @(negedge clk);
    if (taken_total >= ready_hold_at)
      report_ready = 1'b0;
    else
      case (ready_mode)
        READY_HIGH:   report_ready = 1'b1;
        READY_LOW:    report_ready = 1'b0;
        READY_RANDOM: report_ready = ($urandom_range(99) < ready_percent);
        default:      report_ready = 1'b1;
      endcase
  end

  // ==========================================================================
  // Sample stream driver
  // ==========================================================================

  bit feed_abort = 1'b0;
  bit feed_busy  = 1'b0;

  // Called at a falling edge; returns at the falling edge after the word is taken
  task automatic offer(logic [35:0] word);
    int accepted_before = accepted_total;
    sample_valid = 1'b1;
    sample_data  = word;
    do
      @(negedge clk);
    while (accepted_total == accepted_before && !feed_abort);
  endtask

  task automatic send_words(int first, int count, int period, int gap_min = 0, int gap_max = 0);
    int start;
    feed_busy = 1'b1;
    @(negedge clk);
    start = cycle;
    for (int i = 0; i < count && !feed_abort; i++) begin
      int due = start + i * period;
      if (cycle < due) begin
        sample_valid = 1'b0;
        while (cycle < due)
          @(negedge clk);
      end
      offer(stimulus[first + i]);
      if (gap_max > 0) begin
        int gap = $urandom_range(gap_max, gap_min);
        if (gap > 0) begin
          sample_valid = 1'b0;
          repeat (gap) @(negedge clk);
        end
      end
    end
    sample_valid = 1'b0;
    feed_busy    = 1'b0;
  endtask

  function automatic logic [35:0] noise_word(int carrier, bit strobe, bit frame);
    logic [31:0] samples = $urandom;
    return {frame, strobe, 2'(carrier), samples};
  endfunction

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  task automatic ring_write(segment_t value, output segment_t old);
    for (int i = 0; i < SEGMENT_BITS; i++) begin
      @(negedge clk_ring);
      old[i]     = ring_out;
      ring_shift = 1'b1;
      ring_in    = value[i];
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_in    = 1'b0;
  endtask

  // Leaves one ring cycle without a load, and more than the core's copy time
  task automatic ring_load_pulse();
    @(negedge clk_ring);
    ring_load = 1'b1;
    @(negedge clk_ring);
    ring_load = 1'b0;
    @(negedge clk_ring);
  endtask

  task automatic write_config(segment_t value);
    segment_t old;
    ring_write(without_status(value), old);
    ring_load_pulse();
  endtask

  // First load captures the counters, second brings them into the segment
  task automatic read_status(output logic [31:0] status);
    segment_t old;
    snapshot_known = 1'b0;
    ring_load_pulse();
    ring_load_pulse();
    ring_write(without_status(ring_model), old);
    status = old[31:0];
    note($sformatf("status: detect_count %0d, drop_count %0d, stall_count %0d",
                   status[15:0], status[23:16], status[31:24]));
  endtask

  task automatic check_status(int detects, int drops, int stalls);
    logic [31:0] status;
    read_status(status);
    if (detects >= 0 && int'(status[15:0]) != detects)
      fail($sformatf("detect_count %0d, expected %0d", status[15:0], detects));
    if (drops >= 0 && int'(status[23:16]) != drops)
      fail($sformatf("drop_count %0d, expected %0d", status[23:16], drops));
    if (stalls >= 0 && int'(status[31:24]) != stalls)
      fail($sformatf("stall_count %0d, expected %0d", status[31:24], stalls));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets fall just after time zero, so the asynchronous clears see an edge
  // whatever state the flip-flops start in
  task automatic power_on();
    #1.0;
    rst_n      = 1'b0;
    rst_ring_n = 1'b0;
    #0.2;
    armed      = 1'b1;
    ring_armed = 1'b1;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_ring);
  endtask

  // Falls and rises at falling edges of clk, so the edges after it count cleanly
  task automatic core_reset(int low_cycles, bit offer_at_release = 1'b0, logic [35:0] word = '0);
    @(negedge clk);
    rst_n        = 1'b0;
    sample_valid = 1'b0;
    repeat (low_cycles) @(negedge clk);
    if (offer_at_release) begin
      sample_valid = 1'b1;
      sample_data  = word;
    end
    rst_n = 1'b1;
  endtask

  // Ring inputs toggle during the reset, and must be ignored
  task automatic ring_reset(int low_cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (low_cycles) begin
      ring_in    = 1'($urandom);
      ring_shift = 1'($urandom);
      ring_load  = 1'($urandom);
      @(negedge clk_ring);
    end
    ring_in    = 1'b0;
    ring_shift = 1'b0;
    ring_load  = 1'b0;
    rst_ring_n = 1'b1;
  endtask

  // ==========================================================================
  // Waiting and scoring helpers
  // ==========================================================================

  task automatic expect_segment(int segment);
    expected_next    = segment_first_expected[segment];
    expected_end     = segment_first_expected[segment] + segment_expected[segment];
    subsequence_lost = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_expected(int timeout, string what);
    int start = cycle;
    while ((expected_next < expected_end || words_left != 0) && cycle - start < timeout)
      @(negedge clk);
    if (expected_next < expected_end || words_left != 0)
      fail($sformatf("%s: %0d expected report words still missing after %0d cycles",
                     what, expected_end - expected_next, timeout));
  endtask

  task automatic wait_taken(int count, int timeout, string what);
    int start = cycle;
    while (taken_total < count && cycle - start < timeout)
      @(negedge clk);
    if (taken_total < count)
      fail($sformatf("%s: only %0d report words after %0d cycles", what, taken_total, timeout));
  endtask

  // Ends after a stretch without report words, long enough for any search
  task automatic wait_quiet(int quiet, int timeout);
    int start = cycle;
    while (cycle - (last_take_cycle > start ? last_take_cycle : start) < quiet && cycle - start < timeout)
      @(negedge clk);
    if (cycle - (last_take_cycle > start ? last_take_cycle : start) < quiet)
      fail($sformatf("report stream still busy after %0d cycles", timeout));
  endtask

  task automatic load_segment_config(int segment);
    write_config(configs[segment]);
  endtask

  // One segment of a case at a fixed rate; the caller chooses the reset before it
  task automatic run_segment(int segment, int period, int gap_min = 0, int gap_max = 0);
    expect_segment(segment);
    send_words(segment_first_word[segment], segment_words[segment], period, gap_min, gap_max);
  endtask

  // Every segment in turn, each complete before the core reset of the next
  task automatic run_case(int period, int gap_min = 0, int gap_max = 0);
    track_requests = 1'b1;
    score_mode     = SCORE_EXACT;
    for (int s = 0; s < segment_count; s++) begin
      if (s > 0)
        core_reset(4);
      load_segment_config(s);
      run_segment(s, period, gap_min, gap_max);
      wait_expected(12 * SEARCH_LIMIT, $sformatf("segment %0d", s));
    end
    wait_quiet(QUIET_CYCLES, 4 * QUIET_CYCLES);
    if (requests_since_reset != reports_since_reset)
      fail($sformatf("%0d requests in the request model, %0d reports", requests_since_reset,
                     reports_since_reset));
  endtask

  // ==========================================================================
  // Test: workload at the nominal rate
  // ==========================================================================

  task automatic test_workload();
    read_case("workload");
    power_on();
    run_case(NOMINAL_PERIOD);
    check_status(detects_since_reset, 0, 0);
    if (figure_search < 0)
      fail("no search time was measured");
  endtask

  // ==========================================================================
  // Test: echo mode and the sample path latency
  // ==========================================================================

  // Every carrier, strobes on carriers 1 to 3 only, which must make no request
  task automatic send_echo_noise(int words);
    int requests_before = requests_since_reset;
    @(negedge clk);
    for (int i = 0; i < words; i++) begin
      int carrier = $urandom_range(3);
      bit strobe  = carrier != 0 && $urandom_range(3) == 0;
      offer(noise_word(carrier, strobe, strobe && $urandom_range(1) == 0));
    end
    sample_valid = 1'b0;
    wait_cycles(20);
    if (echo_queue.size() != 0 || echo_in_flight)
      fail($sformatf("%0d echo words never came", echo_queue.size()));
    if (requests_since_reset != requests_before)
      fail("a strobe word in echo mode made a request");
  endtask

  task automatic test_echo();
    int strobe_word = -1;
    int strobes = 0;
    int taken_before;
    int last_word;
    read_case("echo");
    power_on();
    load_segment_config(0);
    track_requests = 1'b1;
    score_mode     = SCORE_EXACT;
    expect_segment(0);

    // Up to the third strobe word, which requests the search
    for (int i = 0; i < case_words && strobe_word < 0; i++)
      if (stimulus[i][34]) begin
        strobes++;
        if (strobes == 3)
          strobe_word = i;
      end
    send_words(0, strobe_word + 1, 6);
    if (requests_since_reset != 1)
      fail($sformatf("%0d requests after the third strobe word, expected 1", requests_since_reset));

    // Echo set during the search, and words that must not echo
    taken_before = taken_total;
    write_config(with_echo(configs[0], 1'b1));
    send_words(strobe_word + 1, 16, 2);
    if (taken_total != taken_before)
      fail("report words appeared before the search could have ended");
    wait_expected(2 * SEARCH_LIMIT, "search before echo mode");
    wait_cycles(4);

    // Echo words, first with a random report_ready
    score_mode    = SCORE_ECHO;
    last_word     = case_words - 1;
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    send_words(strobe_word + 17, 100, 1);
    ready_mode    = READY_HIGH;
    send_words(strobe_word + 117, last_word - strobe_word - 117, 1);
    send_echo_noise(48);

    // Echo cleared while one word is in flight
    ready_mode = READY_LOW;
    @(negedge clk);
    offer(stimulus[last_word]);
    sample_valid = 1'b0;
    write_config(configs[0]);
    wait_cycles(20);
    if (sample_ready !== 1'b0)
      fail("sample_ready high while the last echo word waits");
    ready_mode = READY_HIGH;
    wait_cycles(20);
    if (echo_queue.size() != 0)
      fail("the echo word in flight when echo was cleared never came");

    // Strobes make requests again
    score_mode = SCORE_EXACT;
    expect_segment(0);
    send_words(0, case_words, 6);
    wait_expected(2 * SEARCH_LIMIT, "search after echo mode");
    wait_quiet(QUIET_CYCLES, 4 * QUIET_CYCLES);
    if (requests_since_reset != 2 || reports_since_reset != 2)
      fail($sformatf("%0d requests and %0d reports, expected 2 each", requests_since_reset,
                     reports_since_reset));

    // Echo mode in force from the first edge after a core reset
    write_config(with_echo(configs[0], 1'b1));
    core_reset(3);
    score_mode = SCORE_ECHO;
    wait_cycles(10);
    send_echo_noise(48);
    note($sformatf("%0d echo words checked", echo_words));
  endtask

  // ==========================================================================
  // Test: cases checked word by word
  // ==========================================================================

  task automatic test_case(string name, int period);
    read_case(name);
    power_on();
    run_case(period);
    check_status(detects_since_reset, 0, -1);
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  // Report words of the cut segment taken before the reset, 0 meaning mid-search
  int cut_position [1:7] = '{0, 1, 3, 5, 7, 9, 10};

  // Cuts inside the correlation passes, spaced closer than the 16 result
  // cycles of a 56-cycle pass, so one of them falls while codes leave the lanes
  localparam int PASS_CUT_START   = 1000;
  localparam int PASS_CUT_SPACING = 14;
  localparam int PASS_CUTS        = 4;

  // Reset, ending with the segment's first word already offered
  task automatic restart_segment(int s);
    int first = segment_first_word[s];
    @(negedge clk);
    rst_n      = 1'b0;
    feed_abort = 1'b1;
    wait (!feed_busy);
    feed_abort    = 1'b0;
    sample_valid  = 1'b0;
    ready_hold_at = 32'h7fff_ffff;
    if (configs[s] !== ring_config)
      load_segment_config(s);
    repeat (2 + s % 3) @(negedge clk);
    sample_valid = 1'b1;
    sample_data  = stimulus[first];
    rst_n        = 1'b1;
    expect_segment(s);
    @(negedge clk);
    offer(stimulus[first]);
    if (edges_since_release != 4)
      fail($sformatf("first word after the reset taken at edge %0d, not 4", edges_since_release));
  endtask

  // The segment again after each cut, and a last time to its report, which
  // must not depend on the codes left in the lanes by the cut
  task automatic cut_in_passes(int s);
    for (int k = 0; k < PASS_CUTS; k++) begin
      int start = cycle;
      int cut;
      restart_segment(s);
      feed_busy = 1'b1;
      fork
        send_words(segment_first_word[s] + 1, segment_words[s] - 1, 3);
      join_none
      while (request_tail == request_head && cycle - start < 4 * TIMESLOT)
        @(negedge clk);
      if (request_tail == request_head) begin
        fail($sformatf("segment %0d made no request before pass cut %0d", s, k));
      end else begin
        cut = request_cycle[request_head] + PASS_CUT_START + k * PASS_CUT_SPACING;
        while (cycle < cut)
          @(negedge clk);
        note($sformatf("core reset %0d cycles after the request of segment %0d",
                       cycle - request_cycle[request_head], s));
      end
      if (expected_next != segment_first_expected[s])
        fail($sformatf("search ended before pass cut %0d", k));
    end
    restart_segment(s);
    send_words(segment_first_word[s] + 1, segment_words[s] - 1, 3);
    wait_expected(2 * SEARCH_LIMIT, $sformatf("segment %0d after the pass cuts", s));
  endtask

  task automatic test_core_reset();
    int target;
    read_case("core_reset");
    power_on();
    track_requests = 1'b1;
    score_mode     = SCORE_EXACT;

    // Segment 0 runs until a reset in mid-traffic and mid-report
    load_segment_config(0);
    expect_segment(0);
    feed_busy = 1'b1;
    fork
      send_words(segment_first_word[0], segment_words[0], 3);
    join_none
    target = taken_total + 16;
    while (taken_total < target && feed_busy)
      @(negedge clk);
    if (!feed_busy)
      fail("segment 0 ended before the reset in mid-traffic");

    for (int s = 1; s < segment_count; s++) begin
      note($sformatf("core reset after %0d report words of segment %0d", expected_next -
                     segment_first_expected[s - 1], s - 1));
      restart_segment(s);
      send_words(segment_first_word[s] + 1, segment_words[s] - 1, 3);
      if (requests_since_reset != 1)
        fail($sformatf("segment %0d made %0d requests, expected 1", s, requests_since_reset));

      // Cut its report at a chosen word before the next segment
      if (s < segment_count - 1 && s <= 7) begin
        if (cut_position[s] == 0) begin
          wait_cycles(200);
          if (expected_next != segment_first_expected[s])
            fail("search ended before the reset meant to cut it");
          cut_in_passes(s);
        end else begin
          ready_hold_at = taken_total + cut_position[s];
          wait_taken(ready_hold_at, 2 * SEARCH_LIMIT, $sformatf("segment %0d", s));
          wait_cycles(3);
        end
      end else begin
        wait_expected(2 * SEARCH_LIMIT, $sformatf("segment %0d", s));
      end
    end
    wait_quiet(QUIET_CYCLES, 4 * QUIET_CYCLES);
  endtask

  // ==========================================================================
  // Test: ring reset
  // ==========================================================================

  // One word in echo mode proves that the core holds the stray setting
  task automatic check_echo_active();
    score_mode = SCORE_ECHO;
    wait_cycles(10);
    @(negedge clk);
    offer(noise_word(0, 1'b0, 1'b0));
    sample_valid = 1'b0;
    wait_cycles(20);
    if (echo_queue.size() != 0 || echo_in_flight)
      fail("the core did not echo, so it never took the stray setting");
    score_mode = SCORE_IGNORE;
  endtask

  // Shift enable high from the first edge after the reset, with an optional load
  // at that edge; the ring monitor checks every bit that leaves on ring_out
  task automatic ring_reset_and_shift(int low_cycles, bit load_at_first);
    segment_t old;
    ring_reset(low_cycles);
    for (int edge_number = 1; edge_number <= 2 * SEGMENT_BITS; edge_number++) begin
      ring_shift = 1'b1;
      ring_in    = 1'($urandom);
      ring_load  = load_at_first && edge_number == first_ring_edge();
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    ring_load  = 1'b0;

    // Segment back to the defaults without a load
    ring_write(default_segment(), old);
  endtask

  // The echo case holds the default configuration
  task automatic search_with_defaults(string what);
    track_requests = 1'b1;
    score_mode     = SCORE_EXACT;
    request_head   = request_tail;
    expect_segment(0);
    send_words(0, case_words, 4);
    wait_expected(3 * SEARCH_LIMIT, what);
    wait_quiet(QUIET_CYCLES / 3, 4 * QUIET_CYCLES);
    score_mode     = SCORE_IGNORE;
    track_requests = 1'b0;
  endtask

  // Stray loads before the ring reset; echo mode in the last proves the core took it
  task automatic ring_reset_phase(int loads, bit load_at_first);
    core_reset(4);
    wait_cycles(10);
    for (int i = 1; i <= loads; i++)
      write_config(stray_segment(i == loads));
    check_echo_active();
    snapshot_known = 1'b1;
    snapshot_value = '0;
    ring_reset_and_shift(2 + loads, load_at_first);
    snapshot_known = 1'b0;
    search_with_defaults($sformatf("search after a ring reset that followed %0d loads%s", loads,
                                   load_at_first ? ", with a load at its first edge" : ""));
  endtask

  // Both parities of earlier loads, with and without a load at the ring's own load
  task automatic test_ring_reset();
    read_case("echo");
    if (configs[0] !== default_segment())
      fail("echo case does not hold the default configuration");
    power_on();
    ring_reset_phase(1, 1'b0);
    ring_reset_phase(2, 1'b0);
    ring_reset_phase(1, 1'b1);
    ring_reset_phase(2, 1'b1);

    // One search since the last core reset, and one guard hold at word 512
    check_status(1, 0, 1);
  endtask

  // ==========================================================================
  // Test: minimum-length resets from a random state
  // ==========================================================================

  bit traffic_run  = 1'b0;
  bit ring_run     = 1'b0;
  bit traffic_busy = 1'b0;
  bit ring_busy    = 1'b0;

  // Strobes on carriers 1 to 3 only, so carrier 0 holds no numbered timeslot
  task automatic random_traffic();
    traffic_busy = 1'b1;
    while (traffic_run) begin
      @(negedge clk);
      if (rst_n && traffic_run && $urandom_range(3) == 0) begin
        int carrier = $urandom_range(3);
        bit strobe  = carrier != 0 && $urandom_range(29) == 0;
        bit frame   = strobe && $urandom_range(3) == 0;
        int accepted_before = accepted_total;
        sample_valid = 1'b1;
        sample_data  = noise_word(carrier, strobe, frame);
        do
          @(negedge clk);
        while (accepted_total == accepted_before && rst_n);
      end
      if (!traffic_run || !rst_n || $urandom_range(1) == 0)
        sample_valid = 1'b0;
    end
    sample_valid = 1'b0;
    traffic_busy = 1'b0;
  endtask

  // Stops at the next falling edge once ring_run is cleared, whatever it was doing
  task automatic random_ring();
    ring_busy = 1'b1;
    while (ring_run) begin
      int choice = $urandom_range(9);
      int steps  = (choice < 5) ? $urandom_range(24, 1) : (choice < 8) ? 2 : $urandom_range(4, 1);
      for (int step = 0; step < steps && ring_run; step++) begin
        @(negedge clk_ring);
        ring_shift = 1'b0;
        ring_load  = 1'b0;
        if (ring_run) begin
          ring_in = 1'($urandom);
          if (choice < 5)
            ring_shift = 1'b1;
          else if (choice < 8 && step == 0) begin
            ring_load  = 1'b1;
            ring_shift = choice == 7;
          end
        end
      end
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_load  = 1'b0;
    ring_in    = 1'b0;
    ring_busy  = 1'b0;
  endtask

  task automatic start_random();
    score_mode     = SCORE_IGNORE;
    track_requests = 1'b0;
    ready_mode     = READY_RANDOM;
    ready_percent  = 60;
    traffic_run    = 1'b1;
    ring_run       = 1'b1;
    fork
      random_traffic();
      random_ring();
    join_none
  endtask

  task automatic stop_random();
    traffic_run = 1'b0;
    ring_run    = 1'b0;
    wait (!traffic_busy && !ring_busy);
    ready_mode = READY_HIGH;
  endtask

  // Asynchronous pulses of exactly two periods of their own clock
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(2.0 * clk_period_ns);
    rst_n = 1'b1;
  endtask

  // Kept clear of ring clock edges, so the edge count after it is unambiguous
  task automatic pulse_ring_reset();
    real phase = $realtime - RING_PHASE_NS;
    phase = phase - RING_PERIOD_NS / 2.0 * $floor(phase / (RING_PERIOD_NS / 2.0));
    if (phase < 0.5 || phase > RING_PERIOD_NS / 2.0 - 0.5)
      #1.0;
    rst_ring_n = 1'b0;
    #(2.0 * RING_PERIOD_NS);
    rst_ring_n = 1'b1;
  endtask

  // Offset after a rising clk edge that keeps clear of the next one
  function automatic real random_offset();
    return 0.5 + ($urandom_range(1000) / 1000.0) * (clk_period_ns - 1.0);
  endfunction

  // A search of the echo case and a full readback of the segment
  task automatic check_block_works(bit drain, bit load_defaults, string what);
    segment_t old;
    segment_t defaults = default_segment();
    stop_random();
    if (drain)
      wait_quiet(QUIET_CYCLES, 12 * QUIET_CYCLES);
    if (load_defaults)
      write_config(defaults);
    wait_cycles(10);
    search_with_defaults(what);
    ring_write(defaults, old);
    if (old[SEGMENT_BITS-1:32] !== defaults[SEGMENT_BITS-1:32])
      fail({what, ": ring readback does not match the defaults"});
  endtask

  // Kind 0 core alone, 1 ring alone, 2 together, 3 ring ending first, 4 core first;
  // a core reset alone is preceded by loads of echo mode, which the core must take back
  task automatic scenario_reset(int kind, string what, int echo_loads = 0);
    note({"scenario: ", what});
    start_random();
    wait_cycles($urandom_range(2500, 800));
    if (echo_loads > 0) begin
      ring_run = 1'b0;
      wait (!ring_busy);
      repeat (echo_loads)
        write_config(stray_segment(1'b1));
    end
    @(posedge clk);
    #(random_offset());
    traffic_run = 1'b0;
    ring_run    = 1'b0;
    case (kind)
      0: pulse_core_reset();
      1: pulse_ring_reset();
      2: fork pulse_core_reset(); pulse_ring_reset(); join
      3: fork
           pulse_ring_reset();
           begin #(2.0 * RING_PERIOD_NS - clk_period_ns); pulse_core_reset(); end
         join
      default: fork
           pulse_core_reset();
           begin #(clk_period_ns); pulse_ring_reset(); end
         join
    endcase
    if (echo_loads > 0) begin
      traffic_run = 1'b0;
      wait (!traffic_busy);
      ready_mode = READY_HIGH;
      wait_cycles(20);
      check_echo_active();
    end
    check_block_works(kind == 1, kind == 0, what);
  endtask

  // Reset in the given clk cycle after the edge of a load that crosses into the core
  task automatic scenario_crossing(bit ring_side, int clk_cycle);
    string what = $sformatf("%s reset in clk cycle %0d of a load crossing", ring_side ? "ring" : "core",
                            clk_cycle);
    segment_t old;
    note({"scenario: ", what});
    start_random();
    wait_cycles($urandom_range(1500, 500));
    ring_run = 1'b0;
    wait (!ring_busy);
    write_config(stray_segment(1'b1));
    ring_write(ring_side ? stray_segment(1'b0) : default_segment(), old);
    @(negedge clk_ring);
    ring_load = 1'b1;
    fork
      begin
        @(negedge clk_ring);
        ring_load = 1'b0;
      end
      begin
        @(posedge clk_ring);
        if (clk_cycle == 0)
          #0.2;
        else begin
          repeat (clk_cycle) @(posedge clk);
          #(random_offset());
        end
        traffic_run = 1'b0;
        if (ring_side)
          pulse_ring_reset();
        else
          pulse_core_reset();
      end
    join
    repeat (2) @(negedge clk_ring);
    check_block_works(ring_side, 1'b0, what);
  endtask

  // Both resets in scan mode, where they act without their synchronizers
  task automatic scenario_scan();
    string what = "both resets in scan mode";
    note({"scenario: ", what});
    start_random();
    wait_cycles($urandom_range(2500, 800));
    stop_random();
    scan_mode = 1'b1;
    fork
      core_reset(2);
      ring_reset_and_shift(2, 1'b1);
    join
    check_block_works(1'b0, 1'b0, what);
    scan_mode = 1'b0;
  endtask

  task automatic test_resets();
    read_case("echo");
    power_on();
    scenario_reset(0, "core reset alone after one load", 1);
    scenario_reset(0, "core reset alone after two loads", 2);
    scenario_reset(1, "ring reset alone");
    scenario_reset(2, "both resets together");
    scenario_reset(3, "both resets, ring reset ending first");
    scenario_reset(4, "both resets, core reset first");
    for (int i = 0; i < COPY_CYCLES; i++)
      scenario_crossing(1'b0, i);
    for (int i = 0; i < COPY_CYCLES; i++)
      scenario_crossing(1'b1, i);
    scenario_scan();
  endtask

  // ==========================================================================
  // Test: overrun with back-to-back input and a stalled decoder
  // ==========================================================================

  task automatic test_overrun();
    logic [31:0] status;
    read_case("workload");
    power_on();
    load_segment_config(0);
    track_requests = 1'b0;
    score_mode     = SCORE_SUBSEQUENCE;
    expect_segment(0);
    feed_busy = 1'b1;
    fork
      send_words(0, case_words, 1);
    join_none

    // Decoder stalled for two timeslots once reports start
    wait (taken_total > 0);
    ready_mode = READY_LOW;
    wait_cycles(2 * TIMESLOT);
    ready_mode = READY_HIGH;
    wait (!feed_busy);
    wait_quiet(QUIET_CYCLES, 40 * QUIET_CYCLES);
    for (int k = expected_next; k < expected_end; k++)
      if (expected[k][32])
        missing_reports++;
    note($sformatf("%0d reports arrived, %0d missing", reports_since_reset, missing_reports));
    read_status(status);
    if (int'(status[23:16]) != missing_reports)
      fail($sformatf("drop_count %0d, but %0d reports are missing", status[23:16], missing_reports));
    if (status[31:24] == 8'd0)
      fail("stall_count is 0 after back-to-back input");
    if (int'(status[15:0]) != detects_since_reset)
      fail($sformatf("detect_count %0d, expected %0d", status[15:0], detects_since_reset));
  endtask

  // ==========================================================================
  // Test: random backpressure on both streams
  // ==========================================================================

  // Every timeslot searched, so each carrier holds two requests at once; reports of
  // timeslots outside the case's own mask are checked for structure and order only
  task automatic test_backpressure();
    segment_t every_slot;
    read_case("doppler");
    power_on();
    case_config = configs[0];
    every_slot  = configs[0];
    for (int c = 0; c < 4; c++)
      every_slot[77 + 8 * c +: 8] = 8'hff;
    write_config(every_slot);
    extra_reports  = 1'b1;
    track_requests = 1'b1;
    score_mode     = SCORE_EXACT;
    ready_mode     = READY_RANDOM;
    ready_percent  = 45;
    run_segment(0, 1, 0, 14);
    wait_expected(20 * SEARCH_LIMIT, "segment 0");
    ready_mode     = READY_HIGH;
    wait_quiet(QUIET_CYCLES, 4 * QUIET_CYCLES);
    note($sformatf("%0d reports, %0d of them outside the case's timeslots", reports_since_reset, extra_seen));
    if (extra_seen == 0)
      fail("no timeslot outside the case's own mask was searched");
    if (requests_since_reset != reports_since_reset)
      fail($sformatf("%0d requests in the request model, %0d reports", requests_since_reset,
                     reports_since_reset));
    check_status(detects_since_reset, 0, -1);
  endtask

  // ==========================================================================
  // Test: status counters and their readback
  // ==========================================================================

  // Strobes every few words on carrier 0, the decoder stalled meanwhile
  task automatic send_short_slots(int words, int slot_words);
    ready_mode = READY_LOW;
    @(negedge clk);
    for (int i = 0; i < words; i++) begin
      offer(noise_word(0, i % slot_words == 0, i == 0));
      if ($urandom_range(3) == 0) begin
        sample_valid = 1'b0;
        @(negedge clk);
      end
    end
    sample_valid = 1'b0;
    wait_cycles(100);
    ready_mode = READY_HIGH;
    wait_quiet(QUIET_CYCLES, 40 * QUIET_CYCLES);
  endtask

  task automatic shift_out_status(output logic [31:0] status);
    segment_t old;
    ring_write(without_status(ring_model), old);
    status = old[31:0];
  endtask

  // Carrier 0 holds two requests and carriers 1 to 3 two each, then carrier 0 sends
  // one more strobe word, accepted at the given edge after its first request
  task automatic retire_collision(int offset, int reports, output int drops, output int report_edge [2]);
    logic [31:0] status;
    int request_edge;
    int taken_before;
    core_reset(3);
    wait_cycles(10);
    @(negedge clk);
    for (int i = 0; i < 3; i++)
      offer(noise_word(0, 1'b1, i == 0));
    request_edge = cycle;
    taken_before = taken_total;
    offer(noise_word(0, 1'b1, 1'b0));
    for (int c = 1; c < 4; c++)
      for (int i = 0; i < 4; i++)
        offer(noise_word(c, 1'b1, i == 0));
    sample_valid = 1'b0;

    if (offset > 0) begin
      while (cycle < request_edge + offset - 1)
        @(negedge clk);
      offer(noise_word(0, 1'b1, 1'b0));
      sample_valid = 1'b0;
      if (cycle != request_edge + offset)
        fail($sformatf("strobe word taken %0d edges after the request, not %0d", cycle - request_edge,
                       offset));
    end

    // One-word reports, taken at the edge at which report_valid is first seen
    for (int k = 0; k < reports; k++) begin
      while (taken_total == taken_before + k && cycle - request_edge < 3 * SEARCH_LIMIT)
        @(negedge clk);
      if (taken_total == taken_before + k)
        fail($sformatf("report %0d missing %0d cycles after the request", k, 3 * SEARCH_LIMIT));
      report_edge[k] = last_take_cycle - request_edge;
    end
    wait_cycles(4);
    read_status(status);
    drops = int'(status[23:16]);
  endtask

  // The next search starts from the retire edge as the first did from its request,
  // so the retire edge is the second report's edge less the first's
  task automatic test_retire_collision();
    segment_t quiet = default_segment();
    int reference [2];
    int report_edge [2];
    int retire;
    int drops;
    for (int c = 0; c < 4; c++) begin
      quiet[45 + 8 * c +: 8] = 8'd255;
      quiet[77 + 8 * c +: 8] = 8'hff;
    end
    write_config(quiet);
    retire_collision(0, 2, drops, reference);
    retire = reference[1] - reference[0];
    note($sformatf("reports at edges %0d and %0d after the request, retire at edge %0d",
                   reference[0], reference[1], retire));
    if (drops != 0)
      fail($sformatf("drop_count %0d with two requests per carrier", drops));
    for (int offset = retire - 2; offset <= retire + 1; offset++) begin
      retire_collision(offset, 1, drops, report_edge);
      if (report_edge[0] != reference[0])
        fail($sformatf("first report at edge %0d, %0d in the reference search", report_edge[0],
                       reference[0]));
      if (drops != ((offset < retire) ? 1 : 0))
        fail($sformatf("drop_count %0d for a strobe word %0d edges from the retire", drops, offset - retire));
    end
  endtask

  task automatic test_status();
    logic [31:0] status;
    logic [31:0] later;
    segment_t all_slots = default_segment();
    int first_drops;
    int drops;
    for (int c = 0; c < 4; c++)
      all_slots[77 + 8 * c +: 8] = 8'hff;
    power_on();
    check_status(0, 0, 0);

    // Drops counted exactly
    write_config(all_slots);
    score_mode = SCORE_STRUCTURE;
    send_short_slots(160, 8);
    first_drops = requests_since_reset - reports_since_reset;
    note($sformatf("%0d requests, %0d reports", requests_since_reset, reports_since_reset));
    if (first_drops <= 0)
      fail("the short timeslots made no drop");
    check_status(detects_since_reset, first_drops, -1);

    // A readback shows the counters captured at the load before it
    ring_load_pulse();
    send_short_slots(96, 8);
    drops = requests_since_reset - reports_since_reset;
    note($sformatf("%0d requests, %0d reports", requests_since_reset, reports_since_reset));
    if (drops == first_drops)
      fail("the second burst of short timeslots made no drop");
    ring_load_pulse();
    shift_out_status(status);
    if (int'(status[23:16]) != first_drops)
      fail($sformatf("drop_count %0d, expected %0d as captured at the previous load", status[23:16],
                     first_drops));
    ring_load_pulse();
    shift_out_status(later);
    if (int'(later[23:16]) != drops)
      fail($sformatf("drop_count %0d, expected %0d", later[23:16], drops));

    // Saturation
    send_short_slots(300, 1);
    drops = requests_since_reset - reports_since_reset;
    check_status(detects_since_reset, drops > 255 ? 255 : drops, -1);
    if (drops <= 255)
      fail($sformatf("only %0d drops, too few to saturate drop_count", drops));

    test_retire_collision();

    // Ring reset clears the segment's status fields, core reset the counters
    ring_reset(2);
    repeat (4) @(negedge clk_ring);
    shift_out_status(status);
    if (status !== 32'd0)
      fail("status fields not 0 after a ring reset");
    core_reset(3);
    wait_cycles(10);
    check_status(0, 0, 0);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("test %s, clk period %0.3f ns, %0d hypotheses, segment of %0d bits",
                   test_name, clk_period_ns, HYPOTHESES, SEGMENT_BITS));
    case (test_name)
      "workload":     test_workload();
      "echo":         test_echo();
      "lags":         test_case("lags", 12);
      "doppler":      test_case("doppler", 12);
      "threshold":    test_case("threshold", 6);
      "mask":         test_case("mask", 6);
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "resets":       test_resets();
      "overrun":      test_overrun();
      "backpressure": test_backpressure();
      "status":       test_status();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
