// ============================================================================
// abd_hypothesis.sv  one Doppler hypothesis lane
// ============================================================================

module abd_hypothesis
  import abd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] select_sample,
  input  logic [15:0] frequency,
  input  logic [1:0]  phase_command,
  input  logic [2:0]  block_command,
  input  logic        sample_swap,
  input  logic [1:0]  sample_negate,
  input  logic        coefficient_bit,
  input  logic        coefficient_start,
  input  logic        coefficient_end,
  input  logic        result_enable,
  input  logic [1:0]  pass_sequence,
  input  logic        pass_estimation,
  input  logic        pass_short,
  input  logic        pass_write,

  output logic        result_valid,
  output logic [3:0]  result_index,
  output logic [1:0]  result_sequence,
  output logic        result_estimation,
  output logic [14:0] result_real,
  output logic [14:0] result_imag,
  output logic [26:0] result_energy,
  output logic        metric_valid,
  output logic [31:0] metric_word,
  output logic [17:0] echo_sample
);

  logic [7:0]  sample_real;
  logic [7:0]  sample_imag;
  logic [9:0]  cosine;
  logic [9:0]  sine;
  logic [8:0]  rotated_real;
  logic [8:0]  rotated_imag;

  logic        correlation_valid;
  logic [3:0]  correlation_index;
  logic [1:0]  correlation_sequence;
  logic        correlation_estimation;
  logic        correlation_short;
  logic        correlation_write;
  logic [14:0] correlation_real;
  logic [14:0] correlation_imag;

  // Lane input register. Keep is set because every lane needs its own copy
  // beside it, and flat synthesis would otherwise merge the equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    sample_real <= select_sample[7:0];
    sample_imag <= select_sample[15:8];
  end

  abd_nco u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .frequency     (frequency),
    .phase_command (phase_command),
    .block_command (block_command),
    .cosine        (cosine),
    .sine          (sine)
  );

  abd_rotator u_rotator (
    .clk          (clk),
    .sample_real  (sample_real),
    .sample_imag  (sample_imag),
    .cosine       (cosine),
    .sine         (sine),
    .swap         (sample_swap),
    .rotated_real (rotated_real),
    .rotated_imag (rotated_imag)
  );

  assign echo_sample = {rotated_imag, rotated_real};

  abd_correlator u_correlator (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_real       (rotated_real),
    .sample_imag       (rotated_imag),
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

  abd_metric u_metric (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .correlation_valid      (correlation_valid),
    .correlation_index      (correlation_index),
    .correlation_sequence   (correlation_sequence),
    .correlation_estimation (correlation_estimation),
    .correlation_short      (correlation_short),
    .correlation_write      (correlation_write),
    .correlation_real       (correlation_real),
    .correlation_imag       (correlation_imag),
    .result_valid           (result_valid),
    .result_index           (result_index),
    .result_sequence        (result_sequence),
    .result_estimation      (result_estimation),
    .result_real            (result_real),
    .result_imag            (result_imag),
    .result_energy          (result_energy),
    .metric_valid           (metric_valid),
    .metric_word            (metric_word)
  );

endmodule
