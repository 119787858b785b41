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
  // read no later than the cycle after its new value is formed, except those
  // of states 1, 3 and 7, which wait one at a time in a holding register.
  localparam logic [8*3-1:0] ORDER    = {3'd7, 3'd6, 3'd3, 3'd5, 3'd2, 3'd1, 3'd4, 3'd0};
  localparam logic [8*3-1:0] POSITION = {3'd7, 3'd6, 3'd4, 3'd1, 3'd5, 3'd3, 3'd2, 3'd0};
  localparam logic [15:0]    HELD     = 16'b0000_0000_1000_1010;

  // Sync bits b(37) to b(40) of sequences 2, 1 and 0, forced at steps 39 to 42
  localparam logic [3*4-1:0] FORCED_BITS = {4'b1110, 4'b1011, 4'b0001};

  localparam int FIRST_STEP    = 39;
  localparam int FIRST_DECIDED = 43;
  localparam int LAST_STEP     = 77;
  localparam int ENERGY_SETUP  = 34;
  localparam int SEED_SETUP    = 11;
  localparam int STEP_CYCLES   = 21;
  localparam int TRACE_ROWS    = 35;
  localparam int DECISION_BITS = 16 * TRACE_ROWS;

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
  logic                        energy_high;
  logic                        energy_low;
  logic                        reference_load;
  logic                        energy_write;
  logic [4:0][17:0]            correlation;
  logic [20:0]                 branch_energy;

  logic [15:0][20:0]           energy_table;
  logic [15:0][27:0]           metric;
  logic [DECISION_BITS-1:0]    decision;

  logic                        acs_phase;
  logic                        out_phase;
  logic [2:0]                  metric_index;
  logic [2:0]                  metric_butterfly;
  logic [2:0]                  acs_butterfly;
  logic [2:0]                  out_butterfly;

  logic signed [19:0]          shared_term;
  logic [1:0][22:0]            stay_term;
  logic [1:0][22:0]            cross_term;
  logic [1:0][27:0]            difference;
  logic [1:0][27:0]            metric_next;
  logic [1:0]                  decision_next;
  logic [1:0][27:0]            out_metric;
  logic [1:0]                  out_decision;
  logic [27:0]                 held_metric;

  logic [3:0]                  path_state;
  logic [27:0]                 margin;
  logic [27:0]                 final_difference;
  logic                        final_high;
  logic                        soft_write;
  logic [27:0]                 soft_source;
  logic                        soft_bit;
  logic [7:0]                  soft_next;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Phases of a step: 0 loop advance and table, 1 and 2 rotation, 3 to 7 tap
  // correlations, 8 to 15 branch metrics, 9 to 16 add-compare-select, 10 to
  // 17 metric writes and pair fold, 18 best state, 19 phase error, 20 loop
  // filter. The loop closes through every phase, so steps cannot overlap.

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
  // referenced at setup count 2t, multiplied at 2t + 1 and
  // 2t + 2, and written at 2t + 3.
  assign reference_load = (state == SETUP) && !second_pass && !setup_count[0] && (setup_count <= 6'd30);
  assign energy_write   = (state == SETUP) && !second_pass && setup_count[0] && (setup_count >= 6'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_load   <= 1'b0;
      seed_step   <= 1'b0;
      energy_high <= 1'b0;
      energy_low  <= 1'b0;
    end else begin
      seed_load   <= (state == IDLE && equalizer_start) || (state == TRACE && trace_row == '0);
      seed_step   <= seed_load || (seed_step && setup_count != 6'd9);
      energy_high <= reference_load;
      energy_low  <= energy_high;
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

  abd_freq_loop u_freq_loop (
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
    .first_step      (first_step),
    .rotate_real     (phase[1]),
    .rotate_imag     (phase[2]),
    .correlate       (phase[7:3]),
    .reference_load  (reference_load),
    .reference_entry (setup_count[4:1]),
    .energy_high     (energy_high),
    .energy_low      (energy_low),
    .error           (phase[19]),
    .update          (phase[20]),
    .fold_valid      (out_phase),
    .fold_first      (phase[10]),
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

  assign acs_phase    = |phase[16:9];
  assign out_phase    = |phase[17:10];
  assign metric_index = encode(phase[14:7]);

  // The butterfly number is decoded a cycle ahead of the branch metrics
  always_ff @(posedge clk) begin
    metric_butterfly <= ORDER[3 * int'(metric_index) +: 3];
    acs_butterfly    <= metric_butterfly;
    out_butterfly    <= acs_butterfly;
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  // For new state 2k + u the candidate through predecessor k + 8v is
  //   C(v) = M(k + 8v) + 2 (+-c0 +-c1 +-c2 +-c3 +-c4) - |r(k + 8v, u)|^2
  // and |r(k + 8, u)|^2 is entry 15 - (2k + u) of the energy table.
  always_comb begin
    logic [2:0] k;
    k = metric_butterfly;
    shared_term = 20'(signed'({k[0] ? -correlation[1] : correlation[1], 1'b0}))
                + 20'(signed'({k[1] ? -correlation[2] : correlation[2], 1'b0}))
                + 20'(signed'({k[2] ? -correlation[3] : correlation[3], 1'b0}));
  end

  // The terms load every cycle, as do the results below. Only those formed
  // in a metric or add-compare-select phase are used.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      logic signed [22:0] base;
      logic [3:0]         entry;
      entry = {metric_butterfly, 1'(u)};
      base  = 23'(shared_term) + (u == 0 ? 23'(signed'({correlation[0], 1'b0}))
                                         : -23'(signed'({correlation[0], 1'b0})));
      stay_term[u]  <= base + 23'(signed'({correlation[4], 1'b0})) - 23'(energy_table[entry]);
      cross_term[u] <= base - 23'(signed'({correlation[4], 1'b0})) - 23'(energy_table[4'd15 - entry]);
    end
  end

  // ==========================================================================
  // Add-compare-select, one butterfly a cycle
  // ==========================================================================

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [27:0] stay_metric;
      logic [27:0] cross_metric;
      logic [27:0] stay;
      logic [27:0] across;
      logic [27:0] cross_minus_stay;
      logic        take_cross;
      stay_metric      = first_step ? '0 : metric[{1'b0, acs_butterfly}];
      cross_metric     = first_step ? '0 : metric[{1'b1, acs_butterfly}];
      stay             = stay_metric + 28'(signed'(stay_term[u]));
      across           = cross_metric + 28'(signed'(cross_term[u]));
      cross_minus_stay = across - stay;
      take_cross       = forced ? forced_bit : ~cross_minus_stay[27] & (cross_minus_stay != '0);
      difference[u]    = cross_minus_stay;
      decision_next[u] = take_cross;
      metric_next[u]   = take_cross ? across : stay;
    end
  end

  always_ff @(posedge clk) begin
    out_metric   <= metric_next;
    out_decision <= decision_next;
  end

  // Metric writes: one cycle after the add-compare-select, or from the
  // holding register in the cycle that reads the old value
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
      if (HELD[s] && acs_phase && acs_butterfly == 3'(s % 8)) begin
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

  assign final_difference = metric[8] - metric[0];
  assign final_high       = ~final_difference[27] & (final_difference != '0);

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

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      if (acs_phase && path_state == {acs_butterfly, 1'(u)}) begin
        margin <= difference[u];
      end
    end
  end

  assign soft_write  = (state == STEP) && second_pass && phase[17] && !forced;
  assign soft_source = (state == FINAL) ? final_difference : margin;
  assign soft_bit    = data_bit(soft_value, (state == FINAL) ? 7'd76 : step - 7'd2);

  always_comb begin
    logic [27:0] magnitude;
    logic [19:0] shifted;
    logic [6:0]  level;
    magnitude = soft_source[27] ? -soft_source : soft_source;
    shifted   = 20'(magnitude >> 8);
    level     = (shifted >= 20'd126) ? 7'd126 : shifted[6:0];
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

  // Bit 76 comes from the final state, its soft value from M(8) - M(0)
  always_ff @(posedge clk) begin
    if (state == FINAL && second_pass) begin
      soft_value[35] <= soft_next;
    end else if (state == FINAL) begin
      soft_value[35][7] <= final_high;
    end
  end

endmodule
