// ============================================================================
// abd_correlator.sv  sixteen complex lag accumulators of one lane
// ============================================================================

module abd_correlator
  import abd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [8:0]  sample_real,
  input  logic [8:0]  sample_imag,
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
  output logic        result_short,
  output logic        result_write,
  output logic [14:0] result_real,
  output logic [14:0] result_imag
);

  localparam int K = ACCUMULATORS;

  // The coefficient of sync bit n is j^e(n) = (-1)^b(n) (-j)^n. With n = t - k
  // for accumulator k at pass sample t, the term splits into (-j)^t, common
  // to all accumulators, and j^k, which is applied once to the finished sum.
  // The sample arrives already turned by (-j)^t: its parts are swapped in the
  // rotator for odd t, and sample_negate gives the signs that remain.

  logic [K-1:0]       bit_stage;
  logic [K-1:0]       start_stage;
  logic [K:0]         end_stage;
  logic [K-1:1]       bit_line;
  logic [K-1:1]       start_line;
  logic [K:1]         end_line;
  logic [K-1:0][14:0] accumulator_real;
  logic [K-1:0][14:0] accumulator_imag;

  // ==========================================================================
  // Sync bit delay line
  // ==========================================================================

  // Stage k holds the sync bit, start and end of accumulator k for the sample
  // now at the input. The end line is one stage longer and marks the
  // accumulator whose sum completed at the previous edge.
  assign bit_stage   = {bit_line, coefficient_bit};
  assign start_stage = {start_line, coefficient_start};
  assign end_stage   = {end_line, coefficient_end};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_line   <= '0;
      start_line <= '0;
      end_line   <= '0;
    end else begin
      bit_line   <= bit_stage[K-2:0];
      start_line <= start_stage[K-2:0];
      end_line   <= end_stage[K-1:0];
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // A negated operand is inverted and its one is added as the carry.
  for (genvar k = 0; k < K; k++) begin : g_accumulator
    logic        real_negate;
    logic        imag_negate;
    logic [8:0]  real_operand;
    logic [8:0]  imag_operand;
    logic [14:0] real_base;
    logic [14:0] imag_base;

    assign real_negate  = sample_negate[0] ^ bit_stage[k];
    assign imag_negate  = sample_negate[1] ^ bit_stage[k];
    assign real_operand = sample_real ^ {9{real_negate}};
    assign imag_operand = sample_imag ^ {9{imag_negate}};
    assign real_base    = start_stage[k] ? 15'd0 : accumulator_real[k];
    assign imag_base    = start_stage[k] ? 15'd0 : accumulator_imag[k];

    always_ff @(posedge clk) begin
      accumulator_real[k] <= real_base + {{6{real_operand[8]}}, real_operand} + 15'(real_negate);
      accumulator_imag[k] <= imag_base + {{6{imag_operand[8]}}, imag_operand} + 15'(imag_negate);
    end
  end

  // ==========================================================================
  // Result select and the j^k turn
  // ==========================================================================

  logic        enable_delayed;
  logic [1:0]  sequence_delayed;
  logic        estimation_delayed;
  logic        short_delayed;
  logic        write_delayed;
  logic [14:0] selected_real;
  logic [14:0] selected_imag;
  logic [3:0]  selected_index;
  logic [14:0] turned_real;
  logic [14:0] turned_imag;

  always_comb begin
    selected_real  = '0;
    selected_imag  = '0;
    selected_index = '0;
    for (int k = 0; k < K; k++) begin
      selected_real  = selected_real  | (accumulator_real[k] & {15{end_stage[k+1]}});
      selected_imag  = selected_imag  | (accumulator_imag[k] & {15{end_stage[k+1]}});
      selected_index = selected_index | (4'(k) & {4{end_stage[k+1]}});
    end
  end

  always_comb begin
    case (selected_index[1:0])
      2'd1: begin
        turned_real = -selected_imag;
        turned_imag = selected_real;
      end
      2'd2: begin
        turned_real = -selected_real;
        turned_imag = -selected_imag;
      end
      2'd3: begin
        turned_real = selected_imag;
        turned_imag = -selected_real;
      end
      default: begin
        turned_real = selected_real;
        turned_imag = selected_imag;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delayed     <= 1'b0;
      sequence_delayed   <= '0;
      estimation_delayed <= 1'b0;
      short_delayed      <= 1'b0;
      write_delayed      <= 1'b0;
      result_valid       <= 1'b0;
      result_index       <= '0;
      result_sequence    <= '0;
      result_estimation  <= 1'b0;
      result_short       <= 1'b0;
      result_write       <= 1'b0;
    end else begin
      enable_delayed     <= result_enable;
      sequence_delayed   <= pass_sequence;
      estimation_delayed <= pass_estimation;
      short_delayed      <= pass_short;
      write_delayed      <= pass_write;
      result_valid       <= enable_delayed & (|end_stage[K:1]);
      result_index       <= selected_index;
      result_sequence    <= sequence_delayed;
      result_estimation  <= estimation_delayed;
      result_short       <= short_delayed;
      result_write       <= write_delayed;
    end
  end

  always_ff @(posedge clk) begin
    result_real <= turned_real;
    result_imag <= turned_imag;
  end

endmodule
