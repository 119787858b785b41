// ============================================================================
// equalizer_tb.sv  equalizer bench at the path metric bound
// ============================================================================

`timescale 1ns/1ps

module equalizer_tb;

  localparam int     MAX_VECTORS    = 8;
  localparam int     FIRST_STEP     = 39;
  localparam int     STEPS          = 39;
  localparam int     STATES         = 16;
  localparam int     SOFT_VALUES    = 36;
  localparam int     PASSES         = 2;
  localparam int     VECTOR_CYCLES  = 10000;
  localparam int     ERROR_LIMIT    = 20;
  localparam real    HALF_PERIOD_NS = 6.154;
  localparam longint HALF_MODULUS   = longint'(1) << 25;

  // State codes of abd_equalizer
  localparam int     STATE_STEP     = 2;
  localparam int     STATE_FINAL    = 3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk             = 1'b0;
  logic              rst_n           = 1'b0;
  logic              equalizer_start = 1'b0;
  logic [8:0]        start_lag       = '0;
  logic [15:0]       start_seed      = '0;
  logic [1:0]        start_sequence  = '0;
  logic [3:0]        start_kp_shift  = '0;
  logic [3:0]        start_ki_shift  = '0;
  logic [4:0][8:0]   tap_real        = '0;
  logic [4:0][8:0]   tap_imag        = '0;
  logic [15:0]       select_sample;
  logic              sample_strobe;
  wire               sample_request;
  wire  [6:0]        sample_number;
  wire               equalizer_done;
  wire  [35:0][7:0]  soft_value;
  wire  [15:0]       final_frequency;
  wire               busy;

  abd_equalizer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .equalizer_start (equalizer_start),
    .start_lag       (start_lag),
    .start_seed      (start_seed),
    .start_sequence  (start_sequence),
    .start_kp_shift  (start_kp_shift),
    .start_ki_shift  (start_ki_shift),
    .tap_real        (tap_real),
    .tap_imag        (tap_imag),
    .select_sample   (select_sample),
    .sample_strobe   (sample_strobe),
    .sample_request  (sample_request),
    .sample_number   (sample_number),
    .equalizer_done  (equalizer_done),
    .soft_value      (soft_value),
    .final_frequency (final_frequency),
    .busy            (busy)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  int     vector_count;
  int     lag              [MAX_VECTORS];
  int     seed             [MAX_VECTORS];
  int     sequence_number  [MAX_VECTORS];
  int     kp_shift         [MAX_VECTORS];
  int     ki_shift         [MAX_VECTORS];
  int     g_real           [MAX_VECTORS][5];
  int     g_imag           [MAX_VECTORS][5];
  int     sample_i         [MAX_VECTORS][STEPS];
  int     sample_q         [MAX_VECTORS][STEPS];
  int     theta            [MAX_VECTORS][STEPS];
  int     frequency        [MAX_VECTORS][STEPS];
  int     best             [MAX_VECTORS][STEPS];
  int     phase_error      [MAX_VECTORS][STEPS];
  int     decisions        [MAX_VECTORS][STEPS];
  longint difference       [MAX_VECTORS][STEPS][STATES];
  longint final_difference [MAX_VECTORS];
  int     final_state      [MAX_VECTORS];
  int     final_word       [MAX_VECTORS];
  int     soft_wanted      [MAX_VECTORS][SOFT_VALUES];

  function automatic int read_int(int file);
    int value;
    if ($fscanf(file, "%d", value) != 1) begin
      $display("EQUALIZER FAIL: vector file ends early");
      $fatal(1);
    end
    return value;
  endfunction

  task automatic read_vectors(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("EQUALIZER FAIL: cannot open %s", path);
      $fatal(1);
    end
    vector_count = read_int(file);
    if (vector_count < 1 || vector_count > MAX_VECTORS) begin
      $display("EQUALIZER FAIL: %0d vectors in %s", vector_count, path);
      $fatal(1);
    end
    for (int v = 0; v < vector_count; v++) begin
      lag[v]             = read_int(file);
      seed[v]            = read_int(file);
      sequence_number[v] = read_int(file);
      kp_shift[v]        = read_int(file);
      ki_shift[v]        = read_int(file);
      for (int i = 0; i < 5; i++) g_real[v][i] = read_int(file);
      for (int i = 0; i < 5; i++) g_imag[v][i] = read_int(file);
      for (int k = 0; k < STEPS; k++) begin
        sample_i[v][k] = read_int(file);
        sample_q[v][k] = read_int(file);
      end
      for (int k = 0; k < STEPS; k++) begin
        theta[v][k]       = read_int(file);
        frequency[v][k]   = read_int(file);
        best[v][k]        = read_int(file);
        phase_error[v][k] = read_int(file);
        decisions[v][k]   = read_int(file);
        for (int s = 0; s < STATES; s++) difference[v][k][s] = longint'(read_int(file));
      end
      final_difference[v] = longint'(read_int(file));
      final_state[v]      = read_int(file);
      final_word[v]       = read_int(file);
      for (int b = 0; b < SOFT_VALUES; b++) soft_wanted[v][b] = read_int(file);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Failures
  // ==========================================================================

  int     vector        = 0;
  int     cycle         = 0;
  int     error_count   = 0;
  int     output_errors = 0;
  int     check_count   = 0;
  longint largest       = 0;
  int     largest_step  = 0;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("EQUALIZER PASS: %0d vectors, %0d checks, metrics %0d bits, largest |D| %0d = %0.4f of 2^25",
               vector_count, check_count, $bits(dut.difference_less[0]), largest,
               real'(largest) / real'(HALF_MODULUS));
      $finish;
    end else begin
      $display("EQUALIZER FAIL: %0d errors, %0d of them in soft values and frequency, metrics %0d bits",
               error_count, output_errors, $bits(dut.difference_less[0]));
      $fatal(1);
    end
  endfunction

  // Only the first errors are printed, and the run goes on to the outputs
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("EQUALIZER FAIL vector %0d cycle %0d: %s", vector, cycle, message);
    end
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    check_count++;
    if (seen != wanted) begin
      fail($sformatf("%s is %0d, model %0d", what, seen, wanted));
    end
  endfunction

  function automatic void expect_output(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      output_errors++;
    end
    expect_equal(what, seen, wanted);
  endfunction

  // A metric difference less one, read at the width the design was built with
  function automatic longint signed_less(logic [63:0] value, int width);
    longint half;
    half = longint'(1) << (width - 1);
    return (longint'(value & ((longint'(1) << width) - 1)) ^ half) - half + 1;
  endfunction

  // Watchdog
  int watchdog_cycles = 50000;

  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
  end

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // ==========================================================================
  // Sample port
  // ==========================================================================

  // The search controller answers a request three cycles later
  logic [2:0]      request_line = '0;
  logic [2:0][6:0] number_line  = '0;

  always @(posedge clk) begin
    cycle        <= cycle + 1;
    request_line <= {request_line[1:0], sample_request};
    number_line  <= {number_line[1:0], sample_number};
  end

  assign sample_strobe = request_line[2];

  always_comb begin
    int k;
    k = int'(number_line[2]) - FIRST_STEP;
    select_sample = '0;
    if (k >= 0 && k < STEPS) begin
      select_sample = {8'(sample_q[vector][k]), 8'(sample_i[vector][k])};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int step_checks;
  int acs_checks;
  int best_checks;
  int error_checks;
  int final_checks;

  always @(negedge clk) begin
    int k;
    int state_index;
    int width;
    longint seen;
    width = $bits(dut.difference_less[0]);
    k     = int'(dut.step) - FIRST_STEP;
    if (rst_n && int'(dut.state) == STATE_STEP && k >= 0 && k < STEPS) begin
      if (dut.phase[1]) begin
        step_checks++;
        expect_equal($sformatf("theta(%0d)", k + FIRST_STEP), longint'(dut.u_freq_loop.theta),
                     longint'(theta[vector][k]));
        expect_equal($sformatf("G(%0d)", k + FIRST_STEP), longint'(dut.u_freq_loop.loop_frequency),
                     longint'(frequency[vector][k]));
      end
      if (|dut.phase[21:14]) begin
        for (int u = 0; u < 2; u++) begin
          state_index = 2 * int'(dut.acs_butterfly) + u;
          seen        = signed_less(64'(dut.difference_less[u]), width);
          acs_checks++;
          expect_equal($sformatf("D(%0d) of state %0d", k + FIRST_STEP, state_index), seen,
                       difference[vector][k][state_index]);
          expect_equal($sformatf("decision(%0d) of state %0d", k + FIRST_STEP, state_index),
                       longint'(dut.decision_next[u]), longint'(decisions[vector][k][state_index]));
          if ((seen < 0 ? -seen : seen) > largest) begin
            largest      = seen < 0 ? -seen : seen;
            largest_step = k + FIRST_STEP;
          end
        end
      end
      if (dut.phase[25]) begin
        best_checks++;
        expect_equal($sformatf("best state(%0d)", k + FIRST_STEP), longint'(dut.u_freq_loop.best_state),
                     longint'(best[vector][k]));
      end
      if (dut.phase[28]) begin
        error_checks++;
        expect_equal($sformatf("phase error(%0d)", k + FIRST_STEP), longint'(dut.u_freq_loop.phase_error),
                     longint'(phase_error[vector][k]));
      end
    end
    if (rst_n && int'(dut.state) == STATE_FINAL) begin
      final_checks++;
      expect_equal("M(8) - M(0)", signed_less(64'(dut.final_less), width), final_difference[vector]);
      expect_equal("final state", longint'(dut.final_high) * 8, longint'(final_state[vector]));
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_vector(int v);
    int waited;
    vector       = v;
    step_checks  = 0;
    acs_checks   = 0;
    best_checks  = 0;
    error_checks = 0;
    final_checks = 0;

    // Inputs change at the falling edge, away from the design's edge
    @(negedge clk);
    for (int i = 0; i < 5; i++) begin
      tap_real[i] = 9'(g_real[v][i]);
      tap_imag[i] = 9'(g_imag[v][i]);
    end
    start_lag       = 9'(lag[v]);
    start_seed      = 16'(seed[v]);
    start_sequence  = 2'(sequence_number[v]);
    start_kp_shift  = 4'(kp_shift[v]);
    start_ki_shift  = 4'(ki_shift[v]);
    equalizer_start = 1'b1;
    @(negedge clk);
    equalizer_start = 1'b0;

    waited = 1;
    while (!equalizer_done) begin
      @(negedge clk);
      waited++;
      if (waited > VECTOR_CYCLES) begin
        fail("no equalizer_done");
        finish_run();
      end
    end

    for (int b = 0; b < SOFT_VALUES; b++) begin
      expect_output($sformatf("soft value of bit %0d", b + 41), longint'($signed(soft_value[b])),
                    longint'(soft_wanted[v][b]));
    end
    expect_output("frequency", longint'($signed(final_frequency)), longint'(final_word[v]));

    // Every step of both passes must have been seen
    expect_equal("steps checked", longint'(step_checks), longint'(PASSES * STEPS));
    expect_equal("butterfly outputs checked", longint'(acs_checks), longint'(PASSES * STEPS * STATES));
    expect_equal("best states checked", longint'(best_checks), longint'(PASSES * STEPS));
    expect_equal("phase errors checked", longint'(error_checks), longint'(PASSES * STEPS));
    expect_equal("final comparisons checked", longint'(final_checks), longint'(PASSES));
    $display("vector %0d done in %0d cycles", v, waited);

    @(negedge clk);
    expect_equal("busy after done", longint'(busy), 0);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("EQUALIZER FAIL: no +vectors=FILE");
      $fatal(1);
    end
    read_vectors(path);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int v = 0; v < vector_count; v++) begin
      run_vector(v);
    end
    $display("largest |D| %0d at step %0d", largest, largest_step);
    finish_run();
  end

endmodule
