// ============================================================================
// kottayam_abd.sv  access burst detector top level
// ============================================================================

module kottayam_abd
  import abd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [35:0] sample_data,

  output logic        report_valid,
  input  logic        report_ready,
  output logic [31:0] report_data,
  output logic        report_first,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_load,
  output logic        ring_out,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int H = HYPOTHESES;

  // The layout flow stitches the chains, so the RTL leaves them open.
  assign scan_out = 8'b0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_rst_n;

  abd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  abd_reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_rst_n)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Configuration and status
  logic                  config_echo;
  logic [3:0]            config_carrier_enable;
  logic [3:0]            config_kp_shift;
  logic [3:0]            config_ki_shift;
  logic [3:0][7:0]       config_threshold;
  logic [3:0][7:0]       config_slot_mask;
  logic [H-1:0][15:0]    config_frequency;
  logic [15:0]           detect_count;
  logic [7:0]            drop_count;
  logic [7:0]            stall_count;

  // Sample writes
  logic                  write_enable;
  logic [1:0]            write_carrier;
  logic [8:0]            write_index;
  logic [31:0]           write_data;

  // Requests and echo
  logic                  request_valid;
  logic [1:0]            request_carrier;
  logic [8:0]            request_start;
  logic [2:0]            request_slot;
  logic                  request_take;
  logic                  request_retire;
  logic                  engine_idle;
  logic                  echo_active;
  logic                  echo_read;
  logic [1:0]            echo_carrier;
  logic [8:0]            echo_index;
  logic                  echo_valid;
  logic [31:0]           echo_data;
  logic                  echo_word_taken;
  logic                  report_empty;

  // Sample reads
  logic [7:0]            read_select;
  logic [7:0]            read_row;
  logic                  read_half;
  logic [15:0]           select_sample;

  // Sequence codes
  logic [1:0]            rom_sequence;
  logic [5:0]            rom_index;
  logic                  rom_bit;

  // Lane control
  logic [H-1:0]          lane_clock_enable;
  logic [H-1:0][15:0]    lane_frequency;
  logic [1:0]            phase_command;
  logic [2:0]            block_command;
  logic                  sample_swap;
  logic [1:0]            sample_negate;
  logic                  coefficient_bit;
  logic                  coefficient_start;
  logic                  coefficient_end;
  logic                  result_enable;
  logic [1:0]            pass_sequence;
  logic                  pass_estimation;
  logic                  pass_short;
  logic                  pass_write;

  // Lane results
  logic [H-1:0]          lane_result_valid;
  logic [H-1:0][3:0]     lane_result_index;
  logic [H-1:0][1:0]     lane_result_sequence;
  logic [H-1:0]          lane_result_estimation;
  logic [H-1:0][14:0]    result_real;
  logic [H-1:0][14:0]    result_imag;
  logic [H-1:0][26:0]    result_energy;
  logic [H-1:0]          lane_metric_valid;
  logic [H-1:0][31:0]    metric_word;
  logic [H-1:0][17:0]    lane_echo_sample;

  // Metrics and peak
  logic                  metric_clear;
  logic                  metric_written;
  logic                  metric_read_enable;
  logic [7:0]            metric_read_row;
  logic [1:0][31:0]      metric_read_data;
  logic                  pick_start;
  logic [7:0]            pick_threshold;
  logic                  pick_done;
  logic [7:0]            peak_code;
  logic [2:0]            peak_hypothesis;
  logic                  peak_parity;
  logic [7:0]            peak_position;
  logic                  peak_detect;

  // Estimator
  logic                  estimation_start;
  logic                  choice_valid;
  logic [2:0]            choice_hypothesis;
  logic [1:0]            choice_sequence;
  logic [4:0][8:0]       tap_real;
  logic [4:0][8:0]       tap_imag;
  logic                  estimator_busy;
  logic                  estimator_clock_enable;
  logic                  estimator_clock;

  // Equalizer
  logic                  equalizer_start;
  logic [8:0]            start_lag;
  logic [15:0]           start_seed;
  logic [1:0]            start_sequence;
  logic [3:0]            start_kp_shift;
  logic [3:0]            start_ki_shift;
  logic                  sample_request;
  logic [6:0]            sample_number;
  logic                  sample_strobe;
  logic                  equalizer_done;
  logic [35:0][7:0]      soft_value;
  logic [15:0]           final_frequency;
  logic                  equalizer_busy;
  logic                  equalizer_clock_enable;
  logic                  equalizer_clock;

  // Report formatting
  logic                  format_start;
  logic                  format_detect;
  logic [1:0]            format_carrier;
  logic [2:0]            format_slot;
  logic [1:0]            format_sequence;
  logic [2:0]            format_hypothesis;
  logic [8:0]            format_lag;
  logic [7:0]            format_metric;
  logic [15:0]           format_seed;
  logic                  format_done;

  // ==========================================================================
  // Register ring
  // ==========================================================================

  abd_ring u_ring (
    .clk_ring              (clk_ring),
    .ring_rst_n            (ring_rst_n),
    .ring_in               (ring_in),
    .ring_shift            (ring_shift),
    .ring_load             (ring_load),
    .ring_out              (ring_out),
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .detect_count          (detect_count),
    .drop_count            (drop_count),
    .stall_count           (stall_count),
    .config_echo           (config_echo),
    .config_carrier_enable (config_carrier_enable),
    .config_kp_shift       (config_kp_shift),
    .config_ki_shift       (config_ki_shift),
    .config_threshold      (config_threshold),
    .config_slot_mask      (config_slot_mask),
    .config_frequency      (config_frequency)
  );

  // ==========================================================================
  // Sample input and buffer
  // ==========================================================================

  // Only echo words move while echo mode is active.
  assign echo_word_taken = report_valid & report_ready & echo_active;

  abd_sample_in u_sample_in (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .sample_valid          (sample_valid),
    .sample_ready          (sample_ready),
    .sample_data           (sample_data),
    .config_echo           (config_echo),
    .config_carrier_enable (config_carrier_enable),
    .config_slot_mask      (config_slot_mask),
    .request_take          (request_take),
    .request_retire        (request_retire),
    .engine_idle           (engine_idle),
    .report_empty          (report_empty),
    .echo_word_taken       (echo_word_taken),
    .write_enable          (write_enable),
    .write_carrier         (write_carrier),
    .write_index           (write_index),
    .write_data            (write_data),
    .request_valid         (request_valid),
    .request_carrier       (request_carrier),
    .request_start         (request_start),
    .request_slot          (request_slot),
    .echo_active           (echo_active),
    .echo_read             (echo_read),
    .echo_carrier          (echo_carrier),
    .echo_index            (echo_index),
    .drop_count            (drop_count),
    .stall_count           (stall_count)
  );

  abd_sample_buffer u_sample_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_carrier (write_carrier),
    .write_index   (write_index),
    .write_data    (write_data),
    .read_select   (read_select),
    .read_row      (read_row),
    .read_half     (read_half),
    .select_sample (select_sample)
  );

  // ==========================================================================
  // Search control
  // ==========================================================================

  abd_search_ctrl u_search_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request_valid     (request_valid),
    .request_carrier   (request_carrier),
    .request_start     (request_start),
    .request_slot      (request_slot),
    .request_take      (request_take),
    .request_retire    (request_retire),
    .engine_idle       (engine_idle),
    .echo_read         (echo_read),
    .echo_carrier      (echo_carrier),
    .echo_index        (echo_index),
    .echo_sample       (lane_echo_sample[0]),
    .echo_valid        (echo_valid),
    .echo_data         (echo_data),
    .config_threshold  (config_threshold),
    .config_frequency  (config_frequency),
    .config_kp_shift   (config_kp_shift),
    .config_ki_shift   (config_ki_shift),
    .read_select       (read_select),
    .read_row          (read_row),
    .read_half         (read_half),
    .rom_sequence      (rom_sequence),
    .rom_index         (rom_index),
    .rom_bit           (rom_bit),
    .lane_clock_enable (lane_clock_enable),
    .lane_frequency    (lane_frequency),
    .phase_command     (phase_command),
    .block_command     (block_command),
    .sample_swap       (sample_swap),
    .sample_negate     (sample_negate),
    .coefficient_bit   (coefficient_bit),
    .coefficient_start (coefficient_start),
    .coefficient_end   (coefficient_end),
    .result_enable     (result_enable),
    .pass_sequence     (pass_sequence),
    .pass_estimation   (pass_estimation),
    .pass_short        (pass_short),
    .pass_write        (pass_write),
    .metric_clear      (metric_clear),
    .metric_written    (metric_written),
    .pick_start        (pick_start),
    .pick_threshold    (pick_threshold),
    .pick_done         (pick_done),
    .peak_code         (peak_code),
    .peak_hypothesis   (peak_hypothesis),
    .peak_parity       (peak_parity),
    .peak_position     (peak_position),
    .peak_detect       (peak_detect),
    .estimation_start  (estimation_start),
    .choice_valid      (choice_valid),
    .choice_hypothesis (choice_hypothesis),
    .choice_sequence   (choice_sequence),
    .equalizer_start   (equalizer_start),
    .start_lag         (start_lag),
    .start_seed        (start_seed),
    .start_sequence    (start_sequence),
    .start_kp_shift    (start_kp_shift),
    .start_ki_shift    (start_ki_shift),
    .sample_request    (sample_request),
    .sample_number     (sample_number),
    .sample_strobe     (sample_strobe),
    .equalizer_done    (equalizer_done),
    .format_start      (format_start),
    .format_detect     (format_detect),
    .format_carrier    (format_carrier),
    .format_slot       (format_slot),
    .format_sequence   (format_sequence),
    .format_hypothesis (format_hypothesis),
    .format_lag        (format_lag),
    .format_metric     (format_metric),
    .format_seed       (format_seed),
    .format_done       (format_done)
  );

  abd_sequence_rom u_sequence_rom (
    .sequence_number (rom_sequence),
    .bit_index       (rom_index),
    .sync_bit        (rom_bit)
  );

  // ==========================================================================
  // Hypothesis lanes
  // ==========================================================================

  for (genvar h = 0; h < H; h++) begin : g_lane
    logic lane_clock;

    abd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_clock_enable[h]),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    abd_hypothesis u_lane (
      .clk               (lane_clock),
      .rst_n             (core_rst_n),
      .select_sample     (select_sample),
      .frequency         (lane_frequency[h]),
      .phase_command     (phase_command),
      .block_command     (block_command),
      .sample_swap       (sample_swap),
      .sample_negate     (sample_negate),
      .coefficient_bit   (coefficient_bit),
      .coefficient_start (coefficient_start),
      .coefficient_end   (coefficient_end),
      .result_enable     (result_enable),
      .pass_sequence     (pass_sequence),
      .pass_estimation   (pass_estimation),
      .pass_short        (pass_short),
      .pass_write        (pass_write),
      .result_valid      (lane_result_valid[h]),
      .result_index      (lane_result_index[h]),
      .result_sequence   (lane_result_sequence[h]),
      .result_estimation (lane_result_estimation[h]),
      .result_real       (result_real[h]),
      .result_imag       (result_imag[h]),
      .result_energy     (result_energy[h]),
      .metric_valid      (lane_metric_valid[h]),
      .metric_word       (metric_word[h]),
      .echo_sample       (lane_echo_sample[h])
    );
  end

  // ==========================================================================
  // Metrics and peak
  // ==========================================================================

  // The lanes run in lockstep, so lane 0 speaks for the common flags.
  abd_metric_buffer u_metric_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_clear    (metric_clear),
    .word_valid     (lane_metric_valid[0]),
    .word           (metric_word),
    .write_done     (metric_written),
    .read_enable    (metric_read_enable),
    .read_row       (metric_read_row),
    .read_data      (metric_read_data)
  );

  abd_peak_picker u_peak_picker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (pick_start),
    .threshold       (pick_threshold),
    .read_enable     (metric_read_enable),
    .read_row        (metric_read_row),
    .read_data       (metric_read_data),
    .done            (pick_done),
    .peak_code       (peak_code),
    .peak_hypothesis (peak_hypothesis),
    .peak_parity     (peak_parity),
    .peak_position   (peak_position),
    .peak_detect     (peak_detect)
  );

  // ==========================================================================
  // Channel estimate
  // ==========================================================================

  assign estimator_clock_enable = estimation_start | lane_result_estimation[0] | estimator_busy;

  abd_clock_gate u_estimator_clock_gate (
    .clk         (clk),
    .enable      (estimator_clock_enable),
    .test_enable (scan_en),
    .gated_clock (estimator_clock)
  );

  abd_channel_est u_channel_est (
    .clk               (estimator_clock),
    .rst_n             (core_rst_n),
    .estimation_start  (estimation_start),
    .result_valid      (lane_result_valid[0]),
    .result_index      (lane_result_index[0]),
    .result_sequence   (lane_result_sequence[0]),
    .result_estimation (lane_result_estimation[0]),
    .result_real       (result_real),
    .result_imag       (result_imag),
    .result_energy     (result_energy),
    .choice_valid      (choice_valid),
    .choice_hypothesis (choice_hypothesis),
    .choice_sequence   (choice_sequence),
    .tap_real          (tap_real),
    .tap_imag          (tap_imag),
    .busy              (estimator_busy)
  );

  // ==========================================================================
  // Equalizer
  // ==========================================================================

  assign equalizer_clock_enable = equalizer_start | equalizer_busy;

  abd_clock_gate u_equalizer_clock_gate (
    .clk         (clk),
    .enable      (equalizer_clock_enable),
    .test_enable (scan_en),
    .gated_clock (equalizer_clock)
  );

  abd_equalizer u_equalizer (
    .clk             (equalizer_clock),
    .rst_n           (core_rst_n),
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
    .busy            (equalizer_busy)
  );

  // ==========================================================================
  // Reports
  // ==========================================================================

  abd_report u_report (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .report_valid      (report_valid),
    .report_ready      (report_ready),
    .report_data       (report_data),
    .report_first      (report_first),
    .format_start      (format_start),
    .format_detect     (format_detect),
    .format_carrier    (format_carrier),
    .format_slot       (format_slot),
    .format_sequence   (format_sequence),
    .format_hypothesis (format_hypothesis),
    .format_lag        (format_lag),
    .format_metric     (format_metric),
    .format_seed       (format_seed),
    .format_frequency  (final_frequency),
    .format_soft       (soft_value),
    .format_done       (format_done),
    .echo_valid        (echo_valid),
    .echo_data         (echo_data),
    .report_empty      (report_empty),
    .detect_count      (detect_count)
  );

endmodule
