// ============================================================================
// abd_metric.sv  energy, metric code and best of three sequences
// ============================================================================

module abd_metric
  import abd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        correlation_valid,
  input  logic [3:0]  correlation_index,
  input  logic [1:0]  correlation_sequence,
  input  logic        correlation_estimation,
  input  logic        correlation_short,
  input  logic        correlation_write,
  input  logic [14:0] correlation_real,
  input  logic [14:0] correlation_imag,

  output logic        result_valid,
  output logic [3:0]  result_index,
  output logic [1:0]  result_sequence,
  output logic        result_estimation,
  output logic [14:0] result_real,
  output logic [14:0] result_imag,
  output logic [26:0] result_energy,

  output logic        metric_valid,
  output logic [31:0] metric_word
);

  // ==========================================================================
  // Partial squares
  // ==========================================================================

  // A part x = 128 h + l (h signed, l unsigned) gives x^2 = 2^14 h^2 + 2^8 h l
  // + l^2. Every part is within 41 x 181 = 7421, so h^2 stays below 2^12
  // and h^2 and l^2 share one word without overlap.
  logic signed [7:0]  real_high;
  logic signed [7:0]  imag_high;
  logic        [6:0]  real_low;
  logic        [6:0]  imag_low;
  logic signed [7:0]  real_low_signed;
  logic signed [7:0]  imag_low_signed;
  logic signed [15:0] real_high_square;
  logic signed [15:0] imag_high_square;
  logic signed [15:0] real_cross_full;
  logic signed [15:0] imag_cross_full;

  assign real_high = correlation_real[14:7];
  assign imag_high = correlation_imag[14:7];
  assign real_low  = correlation_real[6:0];
  assign imag_low  = correlation_imag[6:0];

  assign real_low_signed = {1'b0, real_low};
  assign imag_low_signed = {1'b0, imag_low};

  assign real_high_square = real_high * real_high;
  assign imag_high_square = imag_high * imag_high;
  assign real_cross_full  = real_high * real_low_signed;
  assign imag_cross_full  = imag_high * imag_low_signed;

  logic               square_valid;
  logic [3:0]         square_index;
  logic [1:0]         square_sequence;
  logic               square_estimation;
  logic               square_short;
  logic               square_write;
  logic [14:0]        square_real;
  logic [14:0]        square_imag;
  logic [25:0]        real_square_parts;
  logic [25:0]        imag_square_parts;
  logic signed [14:0] real_cross;
  logic signed [14:0] imag_cross;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid      <= 1'b0;
      square_index      <= '0;
      square_sequence   <= '0;
      square_estimation <= 1'b0;
      square_short      <= 1'b0;
      square_write      <= 1'b0;
    end else begin
      square_valid      <= correlation_valid;
      square_index      <= correlation_index;
      square_sequence   <= correlation_sequence;
      square_estimation <= correlation_estimation;
      square_short      <= correlation_short;
      square_write      <= correlation_write;
    end
  end

  always_ff @(posedge clk) begin
    square_real       <= correlation_real;
    square_imag       <= correlation_imag;
    real_square_parts <= {real_high_square[11:0], 14'(real_low * real_low)};
    imag_square_parts <= {imag_high_square[11:0], 14'(imag_low * imag_low)};
    real_cross        <= real_cross_full[14:0];
    imag_cross        <= imag_cross_full[14:0];
  end

  // ==========================================================================
  // Energy
  // ==========================================================================

  logic [26:0] energy_next;
  logic        energy_short;
  logic        energy_write;

  assign energy_next = 27'(real_square_parts) + 27'(imag_square_parts)
                     + {{4{real_cross[14]}}, real_cross, 8'b0}
                     + {{4{imag_cross[14]}}, imag_cross, 8'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid      <= 1'b0;
      result_index      <= '0;
      result_sequence   <= '0;
      result_estimation <= 1'b0;
      energy_short      <= 1'b0;
      energy_write      <= 1'b0;
    end else begin
      result_valid      <= square_valid;
      result_index      <= square_index;
      result_sequence   <= square_sequence;
      result_estimation <= square_estimation;
      energy_short      <= square_short;
      energy_write      <= square_write;
    end
  end

  always_ff @(posedge clk) begin
    result_real   <= square_real;
    result_imag   <= square_imag;
    result_energy <= energy_next;
  end

  // ==========================================================================
  // Metric code
  // ==========================================================================

  // Leading one of E and the three bits below it, zero-filled
  logic [26:0] leading_one;
  logic [26:0] above;
  logic [28:0] energy_padded;
  logic [26:0] fraction_high;
  logic [26:0] fraction_middle;
  logic [26:0] fraction_low;
  logic [4:0]  code_power;
  logic [2:0]  code_fraction;

  assign energy_padded = {result_energy[25:0], 3'b0};

  for (genvar i = 0; i < 27; i++) begin : g_leading
    if (i == 26) begin : g_top
      assign above[i] = 1'b0;
    end else begin : g_lower
      assign above[i] = |result_energy[26:i+1];
    end
    assign leading_one[i]     = result_energy[i] & ~above[i];
    assign fraction_high[i]   = leading_one[i] & energy_padded[i+2];
    assign fraction_middle[i] = leading_one[i] & energy_padded[i+1];
    assign fraction_low[i]    = leading_one[i] & energy_padded[i];
  end

  always_comb begin
    code_power = '0;
    for (int i = 0; i < 27; i++) begin
      code_power = code_power | (5'(i) & {5{leading_one[i]}});
    end
  end

  assign code_fraction = {|fraction_high, |fraction_middle, |fraction_low};

  logic       code_valid;
  logic [1:0] code_index;
  logic [1:0] code_sequence;
  logic       code_short;
  logic       code_write;
  logic [7:0] code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid    <= 1'b0;
      code_index    <= '0;
      code_sequence <= '0;
      code_short    <= 1'b0;
      code_write    <= 1'b0;
    end else begin
      code_valid    <= result_valid;
      code_index    <= result_index[1:0];
      code_sequence <= result_sequence;
      code_short    <= energy_short;
      code_write    <= energy_write;
    end
  end

  always_ff @(posedge clk) begin
    code <= {code_power, code_fraction};
  end

  // ==========================================================================
  // Best of three sequences and byte packing
  // ==========================================================================

  // The line holds one code per lag of the block. Block 10 has eight lags,
  // so its earlier sequence comes from stage 7 instead of stage 15.
  logic [ACCUMULATORS-1:0][7:0] best_line;
  logic [7:0]                   earlier_best;
  logic [7:0]                   best;

  assign earlier_best = code_short ? best_line[7] : best_line[ACCUMULATORS-1];
  assign best         = (code_sequence != 2'd0 && earlier_best > code) ? earlier_best : code;

  always_ff @(posedge clk) begin
    if (code_valid) begin
      best_line <= {best_line[ACCUMULATORS-2:0], best};
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid && code_write && code_index == 2'd3) begin
      metric_word <= {best, best_line[0], best_line[1], best_line[2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= code_valid & code_write & (code_index == 2'd3);
    end
  end

endmodule
