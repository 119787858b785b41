// ============================================================================
// abd_freq_loop.sv  equalizer oscillator, rotator and frequency loop
// ============================================================================

module abd_freq_loop #(
  parameter int METRIC_BITS = 26
) (
  input  logic               clk,

  input  logic [8:0]         lag,
  input  logic [15:0]        seed,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic [4:0][8:0]    tap_real,
  input  logic [4:0][8:0]    tap_imag,
  input  logic [7:0]         sample_real,
  input  logic [7:0]         sample_imag,
  input  logic [1:0]         step_quadrant,

  input  logic               seed_load,
  input  logic               seed_step,
  input  logic               advance,
  input  logic               rotate_real,
  input  logic               rotate_imag,
  input  logic [4:0]         correlate,
  input  logic               reference_load,
  input  logic [3:0]         reference_entry,
  input  logic               energy_high,
  input  logic               energy_low,
  input  logic               error,
  input  logic               scale,
  input  logic               integrate,
  input  logic               update,

  input  logic               fold_valid,
  input  logic               fold_first,
  input  logic [1:0][METRIC_BITS-1:0] fold_metric,
  input  logic [2:0]         fold_butterfly,
  input  logic [1:0]         fold_decision,

  output logic [4:0][17:0]   correlation,
  output logic [20:0]        branch_energy,
  output logic [15:0]        frequency
);

  logic [8:0]               multiplier;
  logic [19:0]              theta;
  logic [19:0]              theta_base;
  logic [19:0]              theta_add;
  logic [19:0]              theta_next;
  logic [19:0]              increment;
  logic signed [9:0]        cosine;
  logic signed [9:0]        sine;

  logic signed [8:0]        negated_real;
  logic signed [8:0]        negated_imag;
  logic [1:0]               rotation_select;
  logic signed [8:0]        z_real;
  logic signed [8:0]        z_imag;

  logic signed [8:0]        a1;
  logic signed [10:0]       b1;
  logic signed [8:0]        a2;
  logic signed [10:0]       b2;
  logic [8:0]               constant;
  logic signed [8:0]        operand_a1;
  logic signed [10:0]       operand_b1;
  logic signed [8:0]        operand_a2;
  logic signed [10:0]       operand_b2;
  logic [8:0]               operand_constant;
  logic                     rotate_real_issued;
  logic                     rotate_imag_issued;
  logic [4:0]               correlate_issued;
  logic                     energy_high_issued;
  logic                     energy_low_issued;
  logic                     error_issued;
  logic signed [19:0]       product_first;
  logic signed [19:0]       product_second;
  logic [8:0]               product_constant;
  logic                     rotate_real_multiplied;
  logic                     rotate_imag_multiplied;
  logic [4:0]               correlate_multiplied;
  logic                     energy_high_multiplied;
  logic                     energy_low_multiplied;
  logic                     error_multiplied;
  logic signed [19:0]       product_sum;
  logic signed [19:0]       phase_error;

  logic [METRIC_BITS-1:0]   pair_metric;
  logic [3:0]               pair_state;
  logic                     pair_decision;
  logic                     pair_valid;
  logic                     pair_first;
  logic                     pair_loaded;
  logic signed [10:0]       tap_sum_real;
  logic signed [10:0]       tap_sum_imag;
  logic [4:0]               pattern;
  logic signed [10:0]       pattern_real;
  logic signed [10:0]       pattern_imag;
  logic [METRIC_BITS-1:0]   contender_metric;
  logic [3:0]               contender_state;
  logic                     contender_valid;
  logic                     contender_first;
  logic signed [10:0]       contender_real;
  logic signed [10:0]       contender_imag;
  logic                     reference_loaded;
  logic [METRIC_BITS-1:0]   best_metric;
  logic [3:0]               best_state;
  logic                     contender_replaces;
  logic signed [10:0]       reference_real;
  logic signed [10:0]       reference_imag;

  logic signed [25:0]       error_scaled;
  logic signed [25:0]       integral_step;
  logic signed [19:0]       proportional_step;
  logic [26:0]              integral_next;
  logic signed [26:0]       integral_sum;
  logic signed [15:0]       saturated;
  logic signed [15:0]       loop_frequency;

  // ==========================================================================
  // Oscillator
  // ==========================================================================

  // theta(39) = (L + 78) F, most significant multiplier bit first. The step
  // increment is cleared with the seed, so the first step keeps theta(39).
  always_comb begin
    if (seed_step) begin
      theta_base = {theta[18:0], 1'b0};
      theta_add  = multiplier[8] ? 20'(signed'(seed)) : '0;
    end else begin
      theta_base = theta;
      theta_add  = increment;
    end
  end

  assign theta_next = theta_base + theta_add;

  always_ff @(posedge clk) begin
    if (seed_load) begin
      multiplier <= lag + 9'd78;
      theta      <= '0;
    end else if (seed_step) begin
      multiplier <= {multiplier[7:0], 1'b0};
      theta      <= theta_next;
    end else if (advance) begin
      theta      <= theta_next;
    end
  end

  // round(511 sin(2 pi j / 256)), j = 0 to 64
  function automatic logic [8:0] quarter_sine(input logic [6:0] j);
    case (j)
      7'd0:  return 9'd0;
      7'd1:  return 9'd13;
      7'd2:  return 9'd25;
      7'd3:  return 9'd38;
      7'd4:  return 9'd50;
      7'd5:  return 9'd63;
      7'd6:  return 9'd75;
      7'd7:  return 9'd87;
      7'd8:  return 9'd100;
      7'd9:  return 9'd112;
      7'd10: return 9'd124;
      7'd11: return 9'd136;
      7'd12: return 9'd148;
      7'd13: return 9'd160;
      7'd14: return 9'd172;
      7'd15: return 9'd184;
      7'd16: return 9'd196;
      7'd17: return 9'd207;
      7'd18: return 9'd218;
      7'd19: return 9'd230;
      7'd20: return 9'd241;
      7'd21: return 9'd252;
      7'd22: return 9'd263;
      7'd23: return 9'd273;
      7'd24: return 9'd284;
      7'd25: return 9'd294;
      7'd26: return 9'd304;
      7'd27: return 9'd314;
      7'd28: return 9'd324;
      7'd29: return 9'd334;
      7'd30: return 9'd343;
      7'd31: return 9'd352;
      7'd32: return 9'd361;
      7'd33: return 9'd370;
      7'd34: return 9'd379;
      7'd35: return 9'd387;
      7'd36: return 9'd395;
      7'd37: return 9'd403;
      7'd38: return 9'd410;
      7'd39: return 9'd418;
      7'd40: return 9'd425;
      7'd41: return 9'd432;
      7'd42: return 9'd438;
      7'd43: return 9'd445;
      7'd44: return 9'd451;
      7'd45: return 9'd456;
      7'd46: return 9'd462;
      7'd47: return 9'd467;
      7'd48: return 9'd472;
      7'd49: return 9'd477;
      7'd50: return 9'd481;
      7'd51: return 9'd485;
      7'd52: return 9'd489;
      7'd53: return 9'd492;
      7'd54: return 9'd496;
      7'd55: return 9'd499;
      7'd56: return 9'd501;
      7'd57: return 9'd503;
      7'd58: return 9'd505;
      7'd59: return 9'd507;
      7'd60: return 9'd509;
      7'd61: return 9'd510;
      7'd62: return 9'd510;
      7'd63: return 9'd511;
      default: return 9'd511;
    endcase
  endfunction

  function automatic logic signed [9:0] sine_of(input logic [7:0] index);
    logic [8:0] magnitude;
    magnitude = index[6] ? quarter_sine(7'd64 - {1'b0, index[5:0]}) : quarter_sine({1'b0, index[5:0]});
    return index[7] ? -10'(magnitude) : 10'(magnitude);
  endfunction

  // The table is read from the phase register while the rotation operands
  // are chosen, to keep it off the loop adder.
  assign cosine = sine_of(theta[19:12] + 8'd64);
  assign sine   = sine_of(theta[19:12]);

  // ==========================================================================
  // Multiply-add unit
  // ==========================================================================

  always_ff @(posedge clk) begin
    negated_real <= -9'(signed'(sample_real));
    negated_imag <= -9'(signed'(sample_imag));
  end

  // z = j^(-n) rot(y) takes I', Q', -I' or -Q' of the rotation. A negated
  // part is formed from negated samples with 255 in place of 256, because
  // -((x + 256) >>> 9) = (-x + 255) >>> 9.
  assign rotation_select = rotate_imag ? step_quadrant + 2'd1 : step_quadrant;

  // Every operand is chosen and registered a cycle ahead of the products.
  // Branch references hold -r_Q, so the phase error and the energy also
  // only add their two products.
  always_comb begin
    a1       = z_real;
    b1       = '0;
    a2       = z_imag;
    b2       = '0;
    constant = '0;
    if (error) begin
      a1 = z_imag;
      b1 = reference_real;
      a2 = z_real;
      b2 = reference_imag;
    end else if (rotate_real || rotate_imag) begin
      b1 = 11'(cosine);
      b2 = 11'(sine);
      case (rotation_select)
        2'd0: begin
          a1       = 9'(signed'(sample_real));
          a2       = 9'(signed'(sample_imag));
          constant = 9'd256;
        end
        2'd1: begin
          a1       = 9'(signed'(sample_imag));
          a2       = negated_real;
          constant = 9'd256;
        end
        2'd2: begin
          a1       = negated_real;
          a2       = negated_imag;
          constant = 9'd255;
        end
        default: begin
          a1       = negated_imag;
          a2       = 9'(signed'(sample_real));
          constant = 9'd255;
        end
      endcase
    end else if (energy_high) begin
      a1 = 9'(signed'(reference_real[10:5]));
      b1 = reference_real;
      a2 = 9'(signed'(reference_imag[10:5]));
      b2 = reference_imag;
    end else if (energy_low) begin
      a1 = {4'd0, reference_real[4:0]};
      b1 = reference_real;
      a2 = {4'd0, reference_imag[4:0]};
      b2 = reference_imag;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (correlate[i]) begin
          b1 = 11'(signed'(tap_real[i]));
          b2 = 11'(signed'(tap_imag[i]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_a1         <= a1;
    operand_b1         <= b1;
    operand_a2         <= a2;
    operand_b2         <= b2;
    operand_constant   <= constant;
    rotate_real_issued <= rotate_real;
    rotate_imag_issued <= rotate_imag;
    correlate_issued   <= correlate;
    energy_high_issued <= energy_high;
    energy_low_issued  <= energy_low;
    error_issued       <= error;
  end

  always_ff @(posedge clk) begin
    product_first          <= operand_a1 * operand_b1;
    product_second         <= operand_a2 * operand_b2;
    product_constant       <= operand_constant;
    rotate_real_multiplied <= rotate_real_issued;
    rotate_imag_multiplied <= rotate_imag_issued;
    correlate_multiplied   <= correlate_issued;
    energy_high_multiplied <= energy_high_issued;
    energy_low_multiplied  <= energy_low_issued;
    error_multiplied       <= error_issued;
  end

  // Sum stage
  assign product_sum = product_first + product_second + 20'(product_constant);

  always_ff @(posedge clk) begin
    if (rotate_real_multiplied) begin
      z_real <= product_sum[17:9];
    end
    if (rotate_imag_multiplied) begin
      z_imag <= product_sum[17:9];
    end
    if (error_multiplied) begin
      phase_error <= product_sum;
    end
  end

  // ==========================================================================
  // Tap correlations and branch energies
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (correlate_multiplied[i] || (i == 0 && energy_high_multiplied) || (i == 1 && energy_low_multiplied)) begin
        correlation[i] <= product_sum[17:0];
      end
    end
  end

  // |r|^2 = 32 (r_I h_I + r_Q h_Q) + (r_I l_I + r_Q l_Q), h = r >>> 5, l = r[4:0]
  assign branch_energy = 21'({correlation[0], 5'd0} + 23'(signed'(correlation[1])));

  // ==========================================================================
  // Best state
  // ==========================================================================

  // later - earlier > 0 is later + ~earlier >= 0
  function automatic logic above(input logic [METRIC_BITS-1:0] later, input logic [METRIC_BITS-1:0] earlier);
    logic [METRIC_BITS-1:0] difference_less;
    difference_less = later + ~earlier;
    return ~difference_less[METRIC_BITS-1];
  endfunction

  // States 2k and 2k + 1 of one butterfly, in turn. In setup the pair
  // registers take the energy table entries instead.
  always_ff @(posedge clk) begin
    if (reference_load) begin
      pair_state    <= reference_entry;
      pair_decision <= 1'b0;
    end else if (fold_valid) begin
      if (above(fold_metric[1], fold_metric[0])) begin
        pair_metric   <= fold_metric[1];
        pair_state    <= {fold_butterfly, 1'b1};
        pair_decision <= fold_decision[1];
      end else begin
        pair_metric   <= fold_metric[0];
        pair_state    <= {fold_butterfly, 1'b0};
        pair_decision <= fold_decision[0];
      end
      pair_first <= fold_first;
    end
    pair_valid  <= fold_valid;
    pair_loaded <= reference_load;
  end

  // Pattern bit i gives the sign of tap g(i): bit 0 is the new bit, bits 1
  // to 4 the predecessor state. The imaginary part is formed negated. Every
  // pair gets its reference before the comparison with the best, so only a
  // select follows the comparison. The reference is formed as the sum of
  // all taps less twice the taps of the set pattern bits, so that the taps
  // are only gated and form one carry-save sum.
  always_ff @(posedge clk) begin
    tap_sum_real <= 11'(signed'(tap_real[0])) + 11'(signed'(tap_real[1])) + 11'(signed'(tap_real[2]))
                  + 11'(signed'(tap_real[3])) + 11'(signed'(tap_real[4]));
    tap_sum_imag <= 11'(signed'(tap_imag[0])) + 11'(signed'(tap_imag[1])) + 11'(signed'(tap_imag[2]))
                  + 11'(signed'(tap_imag[3])) + 11'(signed'(tap_imag[4]));
  end

  assign pattern = {pair_decision, pair_state};

  always_comb begin
    logic signed [10:0] set_real;
    logic signed [10:0] set_imag;
    set_real = '0;
    set_imag = '0;
    for (int i = 0; i < 5; i++) begin
      set_real = set_real + (11'(signed'(tap_real[i])) & {11{pattern[i]}});
      set_imag = set_imag + (11'(signed'(tap_imag[i])) & {11{pattern[i]}});
    end
    pattern_real = tap_sum_real - {set_real[9:0], 1'b0};
    pattern_imag = {set_imag[9:0], 1'b0} - tap_sum_imag;
  end

  always_ff @(posedge clk) begin
    contender_real   <= pattern_real;
    contender_imag   <= pattern_imag;
    contender_metric <= pair_metric;
    contender_state  <= pair_state;
    contender_first  <= pair_first;
    contender_valid  <= pair_valid;
    reference_loaded <= pair_loaded;
  end

  assign contender_replaces = contender_first | above(contender_metric, best_metric) |
                              ((contender_metric == best_metric) && (contender_state < best_state));

  always_ff @(posedge clk) begin
    if (contender_valid && contender_replaces) begin
      best_metric <= contender_metric;
      best_state  <= contender_state;
    end
    if (reference_loaded || (contender_valid && contender_replaces)) begin
      reference_real <= contender_real;
      reference_imag <= contender_imag;
    end
  end

  // ==========================================================================
  // Loop filter
  // ==========================================================================

  assign error_scaled = 26'(phase_error) <<< 6;

  always_ff @(posedge clk) begin
    if (scale) begin
      integral_step     <= error_scaled >>> ki_shift;
      proportional_step <= 20'(error_scaled >>> kp_shift);
    end
  end

  abd_prefix_adder #(
    .WIDTH (27)
  ) u_integral (
    .a        (27'(loop_frequency)),
    .b        (27'(integral_step)),
    .carry_in (1'b0),
    .sum      (integral_next)
  );

  always_ff @(posedge clk) begin
    if (integrate) begin
      integral_sum <= integral_next;
    end
  end

  always_comb begin
    if (integral_sum > 27'sd32767) begin
      saturated = 16'sd32767;
    end else if (integral_sum < -27'sd32768) begin
      saturated = -16'sd32768;
    end else begin
      saturated = integral_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (seed_load) begin
      loop_frequency <= seed;
      increment      <= '0;
    end else if (update) begin
      loop_frequency <= saturated;
      increment      <= 20'(signed'({saturated, 1'b0})) + proportional_step;
    end
  end

  assign frequency = loop_frequency;

endmodule
