// ============================================================================
// lane_code_valid.sv  lane metric with code_valid held through reset
// ============================================================================

`define SAME(name) (u_held.name == u_design.name)

module lane_code_valid
  import abd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        request_valid,
  input  logic [1:0]                  request_carrier,
  input  logic [8:0]                  request_start,
  input  logic [2:0]                  request_slot,
  input  logic                        echo_read,
  input  logic [1:0]                  echo_carrier,
  input  logic [8:0]                  echo_index,
  input  logic [17:0]                 echo_sample,
  input  logic [3:0][7:0]             config_threshold,
  input  logic [HYPOTHESES-1:0][15:0] config_frequency,
  input  logic [3:0]                  config_kp_shift,
  input  logic [3:0]                  config_ki_shift,
  input  logic                        rom_bit,
  input  logic                        metric_written,
  input  logic                        pick_done,
  input  logic [7:0]                  peak_code,
  input  logic [2:0]                  peak_hypothesis,
  input  logic                        peak_parity,
  input  logic [7:0]                  peak_position,
  input  logic                        peak_detect,
  input  logic                        choice_valid,
  input  logic [2:0]                  choice_hypothesis,
  input  logic [1:0]                  choice_sequence,
  input  logic                        sample_request,
  input  logic [6:0]                  sample_number,
  input  logic                        equalizer_done,
  input  logic                        format_done,
  input  logic [8:0]                  sample_real,
  input  logic [8:0]                  sample_imag
);

  // Search control outputs
  logic [HYPOTHESES-1:0] lane_clock_enable;
  logic [1:0]            sample_negate;
  logic                  coefficient_bit;
  logic                  coefficient_start;
  logic                  coefficient_end;
  logic                  result_enable;
  logic [1:0]            pass_sequence;
  logic                  pass_estimation;
  logic                  pass_short;
  logic                  pass_write;

  // Correlator outputs
  logic                  lane_clock;
  logic                  correlation_valid;
  logic [3:0]            correlation_index;
  logic [1:0]            correlation_sequence;
  logic                  correlation_estimation;
  logic                  correlation_short;
  logic                  correlation_write;
  logic [14:0]           correlation_real;
  logic [14:0]           correlation_imag;

  // Metric outputs
  logic                  design_result_valid;
  logic [3:0]            design_result_index;
  logic [1:0]            design_result_sequence;
  logic                  design_result_estimation;
  logic [14:0]           design_result_real;
  logic [14:0]           design_result_imag;
  logic [26:0]           design_result_energy;
  logic                  design_metric_valid;
  logic [31:0]           design_metric_word;

  logic                  held_result_valid;
  logic [3:0]            held_result_index;
  logic [1:0]            held_result_sequence;
  logic                  held_result_estimation;
  logic [14:0]           held_result_real;
  logic [14:0]           held_result_imag;
  logic [26:0]           held_result_energy;
  logic                  held_metric_valid;
  logic [31:0]           held_metric_word;

  // --------------------------------------------------------------------------
  // Search control and lane 1 up to the metric
  // --------------------------------------------------------------------------

  abd_search_ctrl u_search_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (request_valid),
    .request_carrier   (request_carrier),
    .request_start     (request_start),
    .request_slot      (request_slot),
    .request_take      (),
    .request_retire    (),
    .engine_idle       (),
    .echo_read         (echo_read),
    .echo_carrier      (echo_carrier),
    .echo_index        (echo_index),
    .echo_sample       (echo_sample),
    .echo_valid        (),
    .echo_data         (),
    .config_threshold  (config_threshold),
    .config_frequency  (config_frequency),
    .config_kp_shift   (config_kp_shift),
    .config_ki_shift   (config_ki_shift),
    .read_select       (),
    .read_row          (),
    .read_half         (),
    .rom_sequence      (),
    .rom_index         (),
    .rom_bit           (rom_bit),
    .lane_clock_enable (lane_clock_enable),
    .lane_frequency    (),
    .phase_command     (),
    .block_command     (),
    .sample_swap       (),
    .sample_negate     (sample_negate),
    .coefficient_bit   (coefficient_bit),
    .coefficient_start (coefficient_start),
    .coefficient_end   (coefficient_end),
    .result_enable     (result_enable),
    .pass_sequence     (pass_sequence),
    .pass_estimation   (pass_estimation),
    .pass_short        (pass_short),
    .pass_write        (pass_write),
    .metric_clear      (),
    .metric_written    (metric_written),
    .pick_start        (),
    .pick_threshold    (),
    .pick_done         (pick_done),
    .peak_code         (peak_code),
    .peak_hypothesis   (peak_hypothesis),
    .peak_parity       (peak_parity),
    .peak_position     (peak_position),
    .peak_detect       (peak_detect),
    .estimation_start  (),
    .choice_valid      (choice_valid),
    .choice_hypothesis (choice_hypothesis),
    .choice_sequence   (choice_sequence),
    .equalizer_start   (),
    .start_lag         (),
    .start_seed        (),
    .start_sequence    (),
    .start_kp_shift    (),
    .start_ki_shift    (),
    .sample_request    (sample_request),
    .sample_number     (sample_number),
    .sample_strobe     (),
    .equalizer_done    (equalizer_done),
    .format_start      (),
    .format_detect     (),
    .format_carrier    (),
    .format_slot       (),
    .format_sequence   (),
    .format_hypothesis (),
    .format_lag        (),
    .format_metric     (),
    .format_seed       (),
    .format_done       (format_done)
  );

  abd_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  // The rotated samples are free, so the sum values are too.
  abd_correlator u_correlator (
    .clk               (lane_clock),
    .rst_n             (rst_n),
    .sample_real       (sample_real),
    .sample_imag       (sample_imag),
    .sample_negate     (sample_negate),
    .coefficient_bit   (coefficient_bit),
    .coefficient_start (coefficient_start),
    .coefficient_end   (coefficient_end),
    .result_enable     (result_enable),
    .pass_sequence     (pass_sequence),
    .pass_estimation   (pass_estimation),
    .pass_short        (pass_short),
    .pass_write        (pass_write),
    .result_valid      (correlation_valid),
    .result_index      (correlation_index),
    .result_sequence   (correlation_sequence),
    .result_estimation (correlation_estimation),
    .result_short      (correlation_short),
    .result_write      (correlation_write),
    .result_real       (correlation_real),
    .result_imag       (correlation_imag)
  );

  // --------------------------------------------------------------------------
  // Design as built and mutant
  // --------------------------------------------------------------------------

  abd_metric_proof #(
    .CLEAR_VALID (1'b1)
  ) u_design (
    .clk                    (lane_clock),
    .rst_n                  (rst_n),
    .correlation_valid      (correlation_valid),
    .correlation_index      (correlation_index),
    .correlation_sequence   (correlation_sequence),
    .correlation_estimation (correlation_estimation),
    .correlation_short      (correlation_short),
    .correlation_write      (correlation_write),
    .correlation_real       (correlation_real),
    .correlation_imag       (correlation_imag),
    .result_valid           (design_result_valid),
    .result_index           (design_result_index),
    .result_sequence        (design_result_sequence),
    .result_estimation      (design_result_estimation),
    .result_real            (design_result_real),
    .result_imag            (design_result_imag),
    .result_energy          (design_result_energy),
    .metric_valid           (design_metric_valid),
    .metric_word            (design_metric_word)
  );

  abd_metric_proof #(
    .CLEAR_VALID (1'b0)
  ) u_held (
    .clk                    (lane_clock),
    .rst_n                  (rst_n),
    .correlation_valid      (correlation_valid),
    .correlation_index      (correlation_index),
    .correlation_sequence   (correlation_sequence),
    .correlation_estimation (correlation_estimation),
    .correlation_short      (correlation_short),
    .correlation_write      (correlation_write),
    .correlation_real       (correlation_real),
    .correlation_imag       (correlation_imag),
    .result_valid           (held_result_valid),
    .result_index           (held_result_index),
    .result_sequence        (held_result_sequence),
    .result_estimation      (held_result_estimation),
    .result_real            (held_result_real),
    .result_imag            (held_result_imag),
    .result_energy          (held_result_energy),
    .metric_valid           (held_metric_valid),
    .metric_word            (held_metric_word)
  );

  // --------------------------------------------------------------------------
  // Reset before the first clock edge
  // --------------------------------------------------------------------------

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (held_result_valid == design_result_valid);
    assert (held_result_index == design_result_index);
    assert (held_result_sequence == design_result_sequence);
    assert (held_result_estimation == design_result_estimation);
    assert (held_result_real == design_result_real);
    assert (held_result_imag == design_result_imag);
    assert (held_result_energy == design_result_energy);
    assert (held_metric_valid == design_metric_valid);
    assert (held_metric_word == design_metric_word);
  end

  // --------------------------------------------------------------------------
  // Invariants for the induction
  // --------------------------------------------------------------------------

  // Codes that the design copy pushed into its line since the last reset
  logic [4:0] pushed;

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= '0;
    end else if (u_design.code_valid && pushed != 5'd16) begin
      pushed <= pushed + 5'd1;
    end
  end

  // Until 16 codes are in, the search is in its first pass after reset.
  // State codes IDLE, SETUP and CORRELATE are 0, 1 and 2. Pass time t
  // counts core edges from the start of parity 0, block 0, sequence 0, and
  // a control stage d edges behind the address register holds the flags of
  // time t - d. Results leave the address register at t = 41 to 56, the
  // last sync bit at 41 and sequence 1 from 57 on.
  logic       filling;
  logic       first_pass;
  logic [6:0] pass_time;

  assign filling    = pushed != 5'd16;
  assign first_pass = u_search_ctrl.state == 4'd2
                   && u_search_ctrl.block == 4'd0
                   && !u_search_ctrl.parity
                   && !u_search_ctrl.estimation
                   && u_search_ctrl.sequence_number <= 2'd1
                   && u_search_ctrl.pass_cycle <= 6'd55;
  assign pass_time  = (u_search_ctrl.state != 4'd2) ? 7'd0
                    : (u_search_ctrl.sequence_number == 2'd1) ? 7'd56 + 7'(u_search_ctrl.pass_cycle)
                    : 7'(u_search_ctrl.pass_cycle);

  function automatic logic result_at(input int t);
    return t >= 41 && t <= 56;
  endfunction

  function automatic logic last_at(input int t);
    return t == 41;
  endfunction

  function automatic logic second_at(input int t);
    return t >= 57;
  endfunction

  function automatic logic [4:0] pushed_at(input int t);
    return (t <= 51) ? 5'd0 : 5'(t - 51);
  endfunction

  logic search_match;
  logic control_match;
  logic lane_match;
  logic line_match;
  logic registers_match;

  // Counters and pass flags of the search control
  assign search_match = (u_search_ctrl.state == 4'd0 || u_search_ctrl.state == 4'd1 || first_pass)
                     && (u_search_ctrl.state == 4'd2
                         || (u_search_ctrl.pass_cycle == 6'd0
                             && u_search_ctrl.block == 4'd0
                             && !u_search_ctrl.parity
                             && u_search_ctrl.sequence_number == 2'd0
                             && !u_search_ctrl.estimation))
                     && pass_time <= 7'd66
                     && pushed == pushed_at(int'(pass_time))
                     && u_search_ctrl.address_result == result_at(int'(pass_time))
                     && u_search_ctrl.address_end == last_at(int'(pass_time))
                     && u_search_ctrl.address_sequence == {1'b0, second_at(int'(pass_time))}
                     && !u_search_ctrl.address_write;

  always_comb begin
    control_match = 1'b1;
    for (int stage = 1; stage <= 5; stage++) begin
      control_match = control_match
                   && u_search_ctrl.control_line[stage].result == result_at(int'(pass_time) - stage)
                   && u_search_ctrl.control_line[stage].last == last_at(int'(pass_time) - stage)
                   && u_search_ctrl.control_line[stage].sequence_number
                      == {1'b0, second_at(int'(pass_time) - stage)}
                   && !u_search_ctrl.control_line[stage].write;
    end
  end

  // Correlator at stages 6 and 7, metric at stages 8 to 10
  always_comb begin
    lane_match = u_correlator.enable_delayed == result_at(int'(pass_time) - 6)
              && u_correlator.sequence_delayed == {1'b0, second_at(int'(pass_time) - 6)}
              && !u_correlator.write_delayed
              && u_correlator.result_valid == result_at(int'(pass_time) - 7)
              && u_correlator.result_sequence == {1'b0, second_at(int'(pass_time) - 7)}
              && !u_correlator.result_write
              && u_design.square_valid == result_at(int'(pass_time) - 8)
              && u_design.square_sequence == {1'b0, second_at(int'(pass_time) - 8)}
              && !u_design.square_write
              && u_design.result_valid == result_at(int'(pass_time) - 9)
              && u_design.result_sequence == {1'b0, second_at(int'(pass_time) - 9)}
              && !u_design.energy_write
              && u_design.code_valid == result_at(int'(pass_time) - 10)
              && u_design.code_sequence == {1'b0, second_at(int'(pass_time) - 10)}
              && !u_design.code_write;
    for (int stage = 1; stage <= 16; stage++) begin
      lane_match = lane_match && u_correlator.end_line[stage] == last_at(int'(pass_time) - 5 - stage);
    end
  end

  // Line entries pushed alike since the reset
  always_comb begin
    line_match = 1'b1;
    for (int entry = 0; entry < ACCUMULATORS; entry++) begin
      if (5'(entry) < pushed) begin
        line_match = line_match && `SAME(best_line[entry]);
      end
    end
  end

  // Every register but code_valid and the line agrees. The copies power up
  // alike apart from those two, so the held code_valid may be high at the
  // first reset.
  assign registers_match = `SAME(square_valid)
                        && `SAME(square_index)
                        && `SAME(square_sequence)
                        && `SAME(square_estimation)
                        && `SAME(square_short)
                        && `SAME(square_write)
                        && `SAME(square_real)
                        && `SAME(square_imag)
                        && `SAME(real_square_parts)
                        && `SAME(imag_square_parts)
                        && `SAME(real_cross)
                        && `SAME(imag_cross)
                        && `SAME(result_valid)
                        && `SAME(result_index)
                        && `SAME(result_sequence)
                        && `SAME(result_estimation)
                        && `SAME(energy_short)
                        && `SAME(energy_write)
                        && `SAME(result_real)
                        && `SAME(result_imag)
                        && `SAME(result_energy)
                        && `SAME(code_index)
                        && `SAME(code_sequence)
                        && `SAME(code_short)
                        && `SAME(code_write)
                        && `SAME(code)
                        && `SAME(metric_word)
                        && `SAME(metric_valid);

  always_comb begin
    if (!reset_seen) begin
      assume (registers_match);
    end
    assert (registers_match);
    assert (line_match);
    if (filling) begin
      assert (search_match);
      assert (control_match);
      assert (lane_match);
      assert (u_search_ctrl.state != 4'd2 || `SAME(code_valid));
    end else begin
      assert (`SAME(code_valid));
    end
  end

endmodule
