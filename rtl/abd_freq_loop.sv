// ============================================================================
// abd_freq_loop.sv  equalizer oscillator, rotator and frequency loop
// ============================================================================

module abd_freq_loop (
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
  input  logic               first_step,
  input  logic               rotate_real,
  input  logic               rotate_imag,
  input  logic [4:0]         correlate,
  input  logic               reference_load,
  input  logic [3:0]         reference_entry,
  input  logic               energy_high,
  input  logic               energy_low,
  input  logic               error,
  input  logic               update,

  input  logic               fold_valid,
  input  logic               fold_first,
  input  logic [1:0][27:0]   fold_metric,
  input  logic [2:0]         fold_butterfly,
  input  logic [1:0]         fold_decision,

  output logic [4:0][17:0]   correlation,
  output logic [20:0]        branch_energy,
  output logic [15:0]        frequency
);

  logic [8:0]               multiplier;
  logic [19:0]              theta;
  logic [19:0]              phase_a;
  logic [19:0]              phase_b;
  logic [19:0]              phase_c;
  logic [19:0]              theta_next;
  logic signed [15:0]       loop_frequency;
  logic [19:0]              proportional;
  logic signed [9:0]        cosine;
  logic signed [9:0]        sine;

  logic signed [8:0]        negated_real;
  logic signed [8:0]        negated_imag;
  logic [1:0]               rotation_select;
  logic signed [8:0]        z_real;
  logic signed [8:0]        z_imag;

  logic [4:0]               pattern;
  logic signed [10:0]       pattern_real;
  logic signed [10:0]       pattern_imag;
  logic signed [10:0]       reference_real;
  logic signed [10:0]       reference_imag;

  logic signed [8:0]        a1;
  logic signed [10:0]       b1;
  logic signed [8:0]        a2;
  logic signed [10:0]       b2;
  logic signed [19:0]       constant;
  logic signed [19:0]       product_sum;
  logic signed [19:0]       phase_error;

  logic [27:0]              pair_metric;
  logic [3:0]               pair_state;
  logic                     pair_decision;
  logic                     pair_valid;
  logic                     pair_first;
  logic [27:0]              best_metric;
  logic [3:0]               best_state;
  logic                     best_decision;
  logic                     pair_replaces;
  logic [3:0]               next_state;
  logic                     next_decision;

  logic signed [25:0]       error_scaled;
  logic signed [25:0]       integral_step;
  logic signed [26:0]       integral_sum;

  // ==========================================================================
  // Oscillator
  // ==========================================================================

  // theta(39) = (L + 78) F, most significant multiplier bit first
  always_comb begin
    if (seed_step) begin
      phase_a = {theta[18:0], 1'b0};
      phase_b = multiplier[8] ? 20'(signed'(seed)) : '0;
      phase_c = '0;
    end else if (first_step) begin
      phase_a = theta;
      phase_b = '0;
      phase_c = '0;
    end else begin
      phase_a = theta;
      phase_b = 20'(signed'({loop_frequency, 1'b0}));
      phase_c = proportional;
    end
  end

  assign theta_next = phase_a + phase_b + phase_c;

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

  always_ff @(posedge clk) begin
    if (advance) begin
      cosine <= sine_of(theta_next[19:12] + 8'd64);
      sine   <= sine_of(theta_next[19:12]);
    end
  end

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

  // Branch references hold -r_Q, so the phase error and the energy also
  // only add their two products.
  always_comb begin
    a1       = z_real;
    b1       = reference_real;
    a2       = z_imag;
    b2       = reference_imag;
    constant = '0;
    if (rotate_real || rotate_imag) begin
      b1 = 11'(cosine);
      b2 = 11'(sine);
      case (rotation_select)
        2'd0: begin
          a1       = 9'(signed'(sample_real));
          a2       = 9'(signed'(sample_imag));
          constant = 20'sd256;
        end
        2'd1: begin
          a1       = 9'(signed'(sample_imag));
          a2       = negated_real;
          constant = 20'sd256;
        end
        2'd2: begin
          a1       = negated_real;
          a2       = negated_imag;
          constant = 20'sd255;
        end
        default: begin
          a1       = negated_imag;
          a2       = 9'(signed'(sample_real));
          constant = 20'sd255;
        end
      endcase
    end else if (energy_high) begin
      a1 = 9'(signed'(reference_real[10:5]));
      a2 = 9'(signed'(reference_imag[10:5]));
    end else if (energy_low) begin
      a1 = {4'd0, reference_real[4:0]};
      a2 = {4'd0, reference_imag[4:0]};
    end else if (error) begin
      a1 = z_imag;
      a2 = z_real;
    end else begin
      b1 = '0;
      b2 = '0;
      for (int i = 0; i < 5; i++) begin
        if (correlate[i]) begin
          b1 = 11'(signed'(tap_real[i]));
          b2 = 11'(signed'(tap_imag[i]));
        end
      end
    end
  end

  assign product_sum = a1 * b1 + a2 * b2 + constant;

  always_ff @(posedge clk) begin
    if (rotate_real) begin
      z_real <= product_sum[17:9];
    end
    if (rotate_imag) begin
      z_imag <= product_sum[17:9];
    end
  end

  // ==========================================================================
  // Tap correlations and branch energies
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (correlate[i] || (i == 0 && energy_high) || (i == 1 && energy_low)) begin
        correlation[i] <= product_sum[17:0];
      end
    end
  end

  // |r|^2 = 32 (r_I h_I + r_Q h_Q) + (r_I l_I + r_Q l_Q), h = r >>> 5, l = r[4:0]
  assign branch_energy = 21'({correlation[0], 5'd0} + 23'(signed'(correlation[1])));

  // ==========================================================================
  // Best state
  // ==========================================================================

  function automatic logic above(input logic [27:0] later, input logic [27:0] earlier);
    logic [27:0] difference;
    difference = later - earlier;
    return ~difference[27] & (difference != '0);
  endfunction

  // States 2k and 2k + 1 of one butterfly, in turn
  always_ff @(posedge clk) begin
    if (fold_valid) begin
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
    pair_valid <= fold_valid;
  end

  assign pair_replaces = pair_first | above(pair_metric, best_metric) |
                         ((pair_metric == best_metric) && (pair_state < best_state));

  assign next_state    = pair_replaces ? pair_state : best_state;
  assign next_decision = pair_replaces ? pair_decision : best_decision;

  always_ff @(posedge clk) begin
    if (pair_valid && pair_replaces) begin
      best_metric   <= pair_metric;
      best_state    <= pair_state;
      best_decision <= pair_decision;
    end
  end

  // ==========================================================================
  // Branch reference
  // ==========================================================================

  // Pattern bit i gives the sign of tap g(i): bit 0 is the new bit, bits 1
  // to 4 the predecessor state. The imaginary part is formed negated.
  assign pattern = reference_load ? {1'b0, reference_entry} : {next_decision, next_state};

  always_comb begin
    pattern_real = '0;
    pattern_imag = '0;
    for (int i = 0; i < 5; i++) begin
      if (pattern[i]) begin
        pattern_real = pattern_real - 11'(signed'(tap_real[i]));
        pattern_imag = pattern_imag + 11'(signed'(tap_imag[i]));
      end else begin
        pattern_real = pattern_real + 11'(signed'(tap_real[i]));
        pattern_imag = pattern_imag - 11'(signed'(tap_imag[i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reference_load || pair_valid) begin
      reference_real <= pattern_real;
      reference_imag <= pattern_imag;
    end
  end

  // ==========================================================================
  // Phase error and loop filter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (error) begin
      phase_error <= product_sum;
    end
  end

  assign error_scaled  = 26'(phase_error) <<< 6;
  assign integral_step = error_scaled >>> ki_shift;
  assign integral_sum  = 27'(loop_frequency) + 27'(integral_step);

  always_ff @(posedge clk) begin
    if (seed_load) begin
      loop_frequency <= seed;
    end else if (update) begin
      if (integral_sum > 27'sd32767) begin
        loop_frequency <= 16'sd32767;
      end else if (integral_sum < -27'sd32768) begin
        loop_frequency <= -16'sd32768;
      end else begin
        loop_frequency <= integral_sum[15:0];
      end
      proportional <= 20'(error_scaled >>> kp_shift);
    end
  end

  assign frequency = loop_frequency;

endmodule
