// ============================================================================
// abd_equalizer.sv  16-state trellis equalizer with soft output
// ============================================================================

module abd_equalizer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              equalizer_start,
  input  logic [8:0]        start_lag,
  input  logic [15:0]       start_seed,
  input  logic [1:0]        start_sequence,
  input  logic [3:0]        start_kp_shift,
  input  logic [3:0]        start_ki_shift,
  input  logic [4:0][8:0]   tap_real,
  input  logic [4:0][8:0]   tap_imag,

  input  logic [15:0]       select_sample,
  input  logic              sample_strobe,
  output logic              sample_request,
  output logic [6:0]        sample_number,

  output logic              equalizer_done,
  output logic [35:0][7:0]  soft_value,
  output logic [15:0]       final_frequency,
  output logic              busy
);

  // Butterfly k joins states k and k + 8 into 2k and 2k + 1, one butterfly
  // a cycle in the order 0, 4, 1, 2, 5, 3, 6, 7. Every old metric is then
  // read no later than the cycle in which its new value is written, except
  // that of state 3, which waits in a holding register.
  localparam logic [8*3-1:0] ORDER    = {3'd7, 3'd6, 3'd3, 3'd5, 3'd2, 3'd1, 3'd4, 3'd0};
  localparam logic [8*3-1:0] POSITION = {3'd7, 3'd6, 3'd4, 3'd1, 3'd5, 3'd3, 3'd2, 3'd0};
  localparam logic [15:0]    HELD     = 16'b0000_0000_0000_1000;

  // Sync bits b(37) to b(40) of sequences 2, 1 and 0, forced at steps 39 to 42
  localparam logic [3*4-1:0] FORCED_BITS = {4'b1110, 4'b1011, 4'b0001};

  localparam int FIRST_STEP    = 39;
  localparam int FIRST_DECIDED = 43;
  localparam int LAST_STEP     = 77;
  localparam int ENERGY_SETUP  = 38;
  localparam int SEED_SETUP    = 11;
  localparam int STEP_CYCLES   = 31;
  localparam int TRACE_ROWS    = 35;
  localparam int DECISION_BITS = 16 * TRACE_ROWS;
  localparam int METRIC_BITS   = 26;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    STEP,
    FINAL,
    TRACE,
    DONE
  } state_t;

  state_t                      state;
  logic                        second_pass;
  logic [5:0]                  setup_count;
  logic [STEP_CYCLES-1:0]      phase;
  logic [6:0]                  step;
  logic [5:0]                  trace_row;
  logic [3:0]                  trace_state;
  logic                        trace_bit;
  logic                        last_step;
  logic                        first_step;
  logic                        forced;
  logic                        forced_bit;
  logic [6:0]                  next_step;

  logic [8:0]                  lag;
  logic [15:0]                 seed;
  logic [1:0]                  sequence_number;
  logic [3:0]                  kp_shift;
  logic [3:0]                  ki_shift;
  logic [7:0]                  sample_real;
  logic [7:0]                  sample_imag;

  logic                        seed_load;
  logic                        seed_step;
  logic [1:0]                  reference_delayed;
  logic                        energy_high;
  logic                        energy_low;
  logic                        reference_load;
  logic                        energy_write;
  logic [4:0][17:0]            correlation;
  logic [20:0]                 branch_energy;

  logic [15:0][20:0]           energy_table;
  logic [15:0][METRIC_BITS-1:0] metric;
  logic [DECISION_BITS-1:0]    decision;

  logic                        out_phase;
  logic [2:0]                  energy_index;
  logic [2:0]                  energy_butterfly;
  logic [2:0]                  term_butterfly;
  logic [2:0]                  metric_butterfly;
  logic [2:0]                  acs_butterfly;
  logic [2:0]                  out_butterfly;

  logic [3:0][19:0]            tap_pair;
  logic [1:0][22:0]            stay_base;
  logic [1:0][22:0]            cross_base;
  logic [1:0][20:0]            stay_energy;
  logic [1:0][20:0]            cross_energy;
  logic [20:0]                 shared_term;
  logic [1:0][22:0]            stay_partial;
  logic [1:0][22:0]            cross_partial;
  logic [1:0][22:0]            stay_term;
  logic [1:0][22:0]            cross_term;
  logic [1:0][22:0]            term_difference;
  logic [METRIC_BITS-1:0]      stay_metric;
  logic [METRIC_BITS-1:0]      cross_metric;
  logic [1:0][METRIC_BITS-1:0] compare_sum;
  logic [1:0][METRIC_BITS-1:0] compare_carry;
  logic [1:0][METRIC_BITS-1:0] difference_less;
  logic [1:0][METRIC_BITS-1:0] metric_next;
  logic [1:0]                  decision_next;
  logic [1:0][METRIC_BITS-1:0] out_metric;
  logic [1:0]                  out_decision;
  logic [METRIC_BITS-1:0]      held_metric;
  logic                        read_phase;

  logic [3:0]                  path_state;
  logic [1:0]                  margin_select;
  logic [METRIC_BITS-1:0]      margin;
  logic [METRIC_BITS-1:0]      final_less;
  logic                        final_high;
  logic                        soft_write;
  logic [METRIC_BITS-1:0]      soft_source;
  logic [METRIC_BITS-1:0]      soft_magnitude;
  logic                        soft_bit;
  logic [7:0]                  soft_next;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Phases of a step: 0 loop advance, 1 and 2 rotation, 5 to 9 tap
  // correlations, 11 to 18 energy reads, 12 to 19 partial branch terms, 13
  // to 20 branch terms and metric reads, 14 to 21 add-compare-select, 15 to
  // 22 metric writes and pair fold, 16 to 23 pair references, 17 to 24 best
  // state, 25 phase error, 28 to 30 loop filter. The multiply-add of the
  // frequency loop returns its result three cycles after its operands are
  // chosen. The loop closes through every phase, so steps cannot overlap.

  assign last_step = step == 7'(LAST_STEP);
  assign next_step = (state == STEP) ? step + 7'd1 : 7'(FIRST_STEP);

  // Step flags are registered to keep them off the add-compare-select path
  always_ff @(posedge clk) begin
    if ((state == SETUP) || (state == STEP && phase[STEP_CYCLES-1])) begin
      first_step <= next_step == 7'(FIRST_STEP);
      forced     <= next_step < 7'(FIRST_DECIDED);
      forced_bit <= FORCED_BITS[4 * int'(sequence_number) + int'(2'(next_step - 7'(FIRST_STEP)))];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      second_pass    <= 1'b0;
      setup_count    <= '0;
      phase          <= '0;
      step           <= '0;
      trace_row      <= '0;
      equalizer_done <= 1'b0;
    end else begin
      equalizer_done <= 1'b0;
      case (state)
        IDLE: begin
          if (equalizer_start) begin
            state       <= SETUP;
            second_pass <= 1'b0;
            setup_count <= '0;
          end
        end
        SETUP: begin
          setup_count <= setup_count + 6'd1;
          if (setup_count == 6'(second_pass ? SEED_SETUP - 1 : ENERGY_SETUP - 1)) begin
            state <= STEP;
            phase <= STEP_CYCLES'(1);
            step  <= 7'(FIRST_STEP);
          end
        end
        STEP: begin
          phase <= {phase[STEP_CYCLES-2:0], phase[STEP_CYCLES-1]};
          if (phase[STEP_CYCLES-1]) begin
            step <= step + 7'd1;
            if (last_step) begin
              state <= FINAL;
              phase <= '0;
            end
          end
        end
        FINAL: begin
          trace_row <= 6'(TRACE_ROWS - 1);
          if (second_pass) begin
            state <= DONE;
          end else begin
            state <= TRACE;
          end
        end
        TRACE: begin
          trace_row <= trace_row - 6'd1;
          if (trace_row == '0) begin
            state       <= SETUP;
            second_pass <= 1'b1;
            setup_count <= '0;
          end
        end
        default: begin
          state          <= IDLE;
          equalizer_done <= 1'b1;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | equalizer_done;

  always_ff @(posedge clk) begin
    if (equalizer_start && state == IDLE) begin
      lag             <= start_lag;
      seed            <= start_seed;
      sequence_number <= start_sequence;
      kp_shift        <= start_kp_shift;
      ki_shift        <= start_ki_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Setup: loop seed, branch energies, first sample
  // --------------------------------------------------------------------------

  // The seed takes setup counts 0 to 9. Entry t of the energy table is
  // loaded at setup count 2t and its reference is registered at 2t + 2.
  // Its operands are chosen at 2t + 3 and 2t + 4, and it is written at
  // 2t + 7.
  assign reference_load = (state == SETUP) && !second_pass && !setup_count[0] && (setup_count <= 6'd30);
  assign energy_write   = (state == SETUP) && !second_pass && setup_count[0] && (setup_count >= 6'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_load         <= 1'b0;
      seed_step         <= 1'b0;
      reference_delayed <= '0;
      energy_high       <= 1'b0;
      energy_low        <= 1'b0;
    end else begin
      seed_load         <= (state == IDLE && equalizer_start) || (state == TRACE && trace_row == '0);
      seed_step         <= seed_load || (seed_step && setup_count != 6'd9);
      reference_delayed <= {reference_delayed[0], reference_load};
      energy_high       <= reference_delayed[1];
      energy_low        <= energy_high;
    end
  end

  // Entries arrive in order and shift down to their places
  always_ff @(posedge clk) begin
    if (energy_write) begin
      energy_table <= {branch_energy, energy_table[15:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------

  always_comb begin
    sample_request = 1'b0;
    sample_number  = step + 7'd1;
    if (state == SETUP && setup_count == '0) begin
      sample_request = 1'b1;
      sample_number  = 7'(FIRST_STEP);
    end else if (state == STEP && phase[2] && !last_step) begin
      sample_request = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_strobe) begin
      sample_real <= select_sample[7:0];
      sample_imag <= select_sample[15:8];
    end
  end

  // ==========================================================================
  // Frequency loop, rotator and tap correlations
  // ==========================================================================

  abd_freq_loop #(
    .METRIC_BITS (METRIC_BITS)
  ) u_freq_loop (
    .clk             (clk),
    .lag             (lag),
    .seed            (seed),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .tap_real        (tap_real),
    .tap_imag        (tap_imag),
    .sample_real     (sample_real),
    .sample_imag     (sample_imag),
    .step_quadrant   (step[1:0]),
    .seed_load       (seed_load),
    .seed_step       (seed_step),
    .advance         (phase[0]),
    .rotate_real     (phase[1]),
    .rotate_imag     (phase[2]),
    .correlate       ({phase[6], phase[9], phase[8], phase[7], phase[5]}),
    .reference_load  (reference_load),
    .reference_entry (setup_count[4:1]),
    .energy_high     (energy_high),
    .energy_low      (energy_low),
    .error           (phase[25]),
    .scale           (phase[28]),
    .integrate       (phase[29]),
    .update          (phase[30]),
    .fold_valid      (out_phase),
    .fold_first      (phase[15]),
    .fold_metric     (out_metric),
    .fold_butterfly  (out_butterfly),
    .fold_decision   (out_decision),
    .correlation     (correlation),
    .branch_energy   (branch_energy),
    .frequency       (final_frequency)
  );

  // ==========================================================================
  // Butterfly schedule
  // ==========================================================================

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  assign read_phase   = |phase[20:13];
  assign out_phase    = |phase[22:15];
  assign energy_index = encode(phase[17:10]);

  // The butterfly number is decoded a cycle ahead of the energy reads
  always_ff @(posedge clk) begin
    energy_butterfly <= ORDER[3 * int'(energy_index) +: 3];
    term_butterfly   <= energy_butterfly;
    metric_butterfly <= term_butterfly;
    acs_butterfly    <= metric_butterfly;
    out_butterfly    <= acs_butterfly;
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  // For new state 2k + u the candidate through predecessor k + 8v is
  //   C(v) = M(k + 8v) + 2 (+-c0 +-c1 +-c2 +-c3 +-c4) - |r(k + 8v, u)|^2
  // and |r(k + 8, u)|^2 is entry 15 - (2k + u) of the energy table. The
  // correlations arrive in the order c0, c4, c1, c2, c3, so the sums that
  // hold for a whole step are ready when the first butterfly needs them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic signed [19:0] first;
      logic signed [19:0] second;
      first       = 20'(signed'({correlation[1], 1'b0}));
      second      = 20'(signed'({correlation[2], 1'b0}));
      tap_pair[i] <= (i[0] ? -first : first) + (i[1] ? -second : second);
    end
    for (int u = 0; u < 2; u++) begin
      logic signed [22:0] outer;
      logic signed [22:0] centre;
      outer         = 23'(signed'({correlation[0], 1'b0}));
      centre        = 23'(signed'({correlation[4], 1'b0}));
      stay_base[u]  <= centre + (u == 0 ? outer : -outer);
      cross_base[u] <= -centre + (u == 0 ? outer : -outer);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      logic [3:0] entry;
      entry           = {energy_butterfly, 1'(u)};
      stay_energy[u]  <= energy_table[entry];
      cross_energy[u] <= energy_table[4'd15 - entry];
    end
  end

  // Partial terms, at most two operands an add from here on. The last
  // correlation is negated as its complement plus a carry.
  always_ff @(posedge clk) begin
    logic signed [20:0] last;
    last        = 21'(signed'({correlation[3], 1'b0})) ^ {21{term_butterfly[2]}};
    shared_term <= 21'(signed'(tap_pair[term_butterfly[1:0]])) + last + 21'(term_butterfly[2]);
    for (int u = 0; u < 2; u++) begin
      stay_partial[u]  <= stay_base[u] - 23'(stay_energy[u]);
      cross_partial[u] <= cross_base[u] - 23'(cross_energy[u]);
    end
  end

  // The terms load every cycle, as do the results below. Only those formed
  // in a metric or add-compare-select phase are used.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      stay_term[u]       <= 23'(signed'(shared_term)) + stay_partial[u];
      cross_term[u]      <= 23'(signed'(shared_term)) + cross_partial[u];
      term_difference[u] <= cross_partial[u] - stay_partial[u];
    end
  end

  // Old metrics, read in the same cycle as the branch terms
  always_ff @(posedge clk) begin
    stay_metric  <= first_step ? '0 : metric[{1'b0, metric_butterfly}];
    cross_metric <= first_step ? '0 : metric[{1'b1, metric_butterfly}];
  end

  // ==========================================================================
  // Add-compare-select, one butterfly a cycle
  // ==========================================================================

  // D - 1 = M(k + 8) + ~M(k) + (BM(k + 8) - BM(k)) is one carry-save level
  // and one prefix adder, so D > 0 is its sign bit clear. Both candidates
  // are formed beside it.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [METRIC_BITS-1:0] term;
      term             = METRIC_BITS'(signed'(term_difference[u]));
      compare_sum[u]   = cross_metric ^ ~stay_metric ^ term;
      compare_carry[u] = {(cross_metric[METRIC_BITS-2:0] & ~stay_metric[METRIC_BITS-2:0]) |
                          (cross_metric[METRIC_BITS-2:0] & term[METRIC_BITS-2:0]) |
                          (~stay_metric[METRIC_BITS-2:0] & term[METRIC_BITS-2:0]), 1'b0};
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_compare
    abd_prefix_adder #(
      .WIDTH (METRIC_BITS)
    ) u_compare (
      .a        (compare_sum[u]),
      .b        (compare_carry[u]),
      .carry_in (1'b0),
      .sum      (difference_less[u])
    );
  end

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [METRIC_BITS-1:0] stay;
      logic [METRIC_BITS-1:0] across;
      logic                   take_cross;
      stay             = stay_metric + METRIC_BITS'(signed'(stay_term[u]));
      across           = cross_metric + METRIC_BITS'(signed'(cross_term[u]));
      take_cross       = forced ? forced_bit : ~difference_less[u][METRIC_BITS-1];
      decision_next[u] = take_cross;
      metric_next[u]   = take_cross ? across : stay;
    end
  end

  always_ff @(posedge clk) begin
    out_metric   <= metric_next;
    out_decision <= decision_next;
  end

  // New metrics are written from the output register, a cycle after the
  // add-compare-select, to keep its select off the metric enables. In the
  // order 0, 4, 1, 2, 5, 3, 6, 7 butterfly k reads M(k) and M(k + 8) in
  // slot j and writes M(2k) and M(2k + 1) at the end of slot j + 2. The old
  // M(s) is read in time when the slot of butterfly s mod 8 is at most two
  // above the slot of butterfly s / 2. This fails only for s = 3, written
  // after slot 4 and read in slot 5. Its new value waits in the holding
  // register from the end of slot 4 and is written in the cycle that reads
  // the old one.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (HELD[s] && out_phase && out_butterfly == 3'(s / 2)) begin
        held_metric <= out_metric[s % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!HELD[s] && out_phase && out_butterfly == 3'(s / 2)) begin
        metric[s] <= out_metric[s % 2];
      end
      if (HELD[s] && read_phase && metric_butterfly == 3'(s % 8)) begin
        metric[s] <= held_metric;
      end
    end
  end

  // Decisions enter two at a time, so after the last step the pair of
  // butterfly k at step n sits at bit 16 (n - 43) + 2 POSITION[k].
  always_ff @(posedge clk) begin
    if (out_phase && !forced) begin
      decision <= {out_decision, decision[DECISION_BITS-1:2]};
    end
  end

  // ==========================================================================
  // Final state and traceback
  // ==========================================================================

  // M(8) - M(0) - 1 is registered in every cycle, so it holds the final
  // metrics in state FINAL.
  always_ff @(posedge clk) begin
    final_less <= metric[8] + ~metric[0];
  end

  assign final_high = ~final_less[METRIC_BITS-1];

  assign trace_bit = decision[{trace_row, POSITION[3 * int'(trace_state[3:1]) +: 3], trace_state[0]}];

  always_ff @(posedge clk) begin
    if (state == FINAL) begin
      trace_state <= {final_high, 3'd0};
    end else if (state == TRACE) begin
      trace_state <= {trace_bit, trace_state[3:1]};
    end
  end

  // ==========================================================================
  // Soft values
  // ==========================================================================

  // The sign bits of the soft values hold the traced bits b(41) to b(76)
  // from the traceback on.
  function automatic logic data_bit(input logic [35:0][7:0] values, input logic [6:0] index);
    if (index > 7'd76) begin
      return 1'b0;
    end
    return 1'(values[6'(index - 7'd41)] >> 7);
  endfunction

  assign path_state = {data_bit(soft_value, step - 7'd1),
                       data_bit(soft_value, step),
                       data_bit(soft_value, step + 7'd1),
                       data_bit(soft_value, step + 7'd2)};

  // The margin and the final difference are kept less one, so |D| is ~x
  // for D <= 0 and x + 1 for D > 0. The butterfly on the path is matched a
  // cycle ahead, to keep the match off the compare.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      margin_select[u] <= read_phase && path_state == {metric_butterfly, 1'(u)};
    end
  end

  always_ff @(posedge clk) begin
    if (margin_select[0]) begin
      margin <= difference_less[0];
    end else if (margin_select[1]) begin
      margin <= difference_less[1];
    end
  end

  assign soft_source = (state == FINAL) ? final_less : margin;

  always_ff @(posedge clk) begin
    soft_magnitude <= soft_source[METRIC_BITS-1] ? ~soft_source : soft_source + 1'b1;
  end

  assign soft_write = (state == STEP) && second_pass && phase[23] && !forced;
  assign soft_bit   = data_bit(soft_value, (state == DONE) ? 7'd76 : step - 7'd2);

  always_comb begin
    logic [METRIC_BITS-9:0] shifted;
    logic [6:0]             level;
    shifted   = soft_magnitude[METRIC_BITS-1:8];
    level     = (shifted >= (METRIC_BITS-8)'(126)) ? 7'd126 : shifted[6:0];
    level     = level + 7'd1;
    soft_next = soft_bit ? -{1'b0, level} : {1'b0, level};
  end

  for (genvar index = 0; index < 35; index++) begin : g_soft
    always_ff @(posedge clk) begin
      if (soft_write && step == 7'(FIRST_DECIDED + index)) begin
        soft_value[index] <= soft_next;
      end else if (state == TRACE && trace_row == 6'(index)) begin
        soft_value[index][7] <= trace_bit;
      end
    end
  end

  // Bit 76 comes from the final state, its soft value from M(8) - M(0) a
  // cycle later
  always_ff @(posedge clk) begin
    if (state == DONE) begin
      soft_value[35] <= soft_next;
    end else if (state == FINAL && !second_pass) begin
      soft_value[35][7] <= final_high;
    end
  end

endmodule
