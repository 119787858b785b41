// ============================================================================
// abd_rotator.sv  complex derotation in two stages
// ============================================================================

module abd_rotator (
  input  logic              clk,

  input  logic signed [7:0] sample_real,
  input  logic signed [7:0] sample_imag,
  input  logic signed [9:0] cosine,
  input  logic signed [9:0] sine,
  input  logic              swap,

  output logic signed [8:0] rotated_real,
  output logic signed [8:0] rotated_imag
);

  logic signed [17:0] real_cosine;
  logic signed [17:0] imag_sine;
  logic signed [17:0] imag_cosine;
  logic signed [17:0] real_sine;
  logic signed [18:0] real_sum;
  logic signed [18:0] imag_sum;

  // Products
  always_ff @(posedge clk) begin
    real_cosine <= sample_real * cosine;
    imag_sine   <= sample_imag * sine;
    imag_cosine <= sample_imag * cosine;
    real_sine   <= sample_real * sine;
  end

  // Sum, difference and rounding
  assign real_sum = 19'(real_cosine) + 19'(imag_sine) + 19'sd256;
  assign imag_sum = 19'(imag_cosine) - 19'(real_sine) + 19'sd256;

  // Both results lie within +-181, so bits 17:9 hold them exactly. Odd
  // samples of a pass leave with their parts swapped for the correlator.
  always_ff @(posedge clk) begin
    rotated_real <= swap ? imag_sum[17:9] : real_sum[17:9];
    rotated_imag <= swap ? real_sum[17:9] : imag_sum[17:9];
  end

endmodule
