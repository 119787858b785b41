// ============================================================================
// abd_nco.sv  lane oscillator and sine and cosine table
// ============================================================================

module abd_nco
  import abd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] frequency,
  input  logic [1:0]  phase_command,
  input  logic [2:0]  block_command,

  output logic [9:0]  cosine,
  output logic [9:0]  sine
);

  // ==========================================================================
  // Quarter-wave table, round(511 sin(2 pi r / 256)) for r = 0 to 64
  // ==========================================================================

  function automatic logic [8:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0:    quarter_sine = 9'd0;
      7'd1:    quarter_sine = 9'd13;
      7'd2:    quarter_sine = 9'd25;
      7'd3:    quarter_sine = 9'd38;
      7'd4:    quarter_sine = 9'd50;
      7'd5:    quarter_sine = 9'd63;
      7'd6:    quarter_sine = 9'd75;
      7'd7:    quarter_sine = 9'd87;
      7'd8:    quarter_sine = 9'd100;
      7'd9:    quarter_sine = 9'd112;
      7'd10:   quarter_sine = 9'd124;
      7'd11:   quarter_sine = 9'd136;
      7'd12:   quarter_sine = 9'd148;
      7'd13:   quarter_sine = 9'd160;
      7'd14:   quarter_sine = 9'd172;
      7'd15:   quarter_sine = 9'd184;
      7'd16:   quarter_sine = 9'd196;
      7'd17:   quarter_sine = 9'd207;
      7'd18:   quarter_sine = 9'd218;
      7'd19:   quarter_sine = 9'd230;
      7'd20:   quarter_sine = 9'd241;
      7'd21:   quarter_sine = 9'd252;
      7'd22:   quarter_sine = 9'd263;
      7'd23:   quarter_sine = 9'd273;
      7'd24:   quarter_sine = 9'd284;
      7'd25:   quarter_sine = 9'd294;
      7'd26:   quarter_sine = 9'd304;
      7'd27:   quarter_sine = 9'd314;
      7'd28:   quarter_sine = 9'd324;
      7'd29:   quarter_sine = 9'd334;
      7'd30:   quarter_sine = 9'd343;
      7'd31:   quarter_sine = 9'd352;
      7'd32:   quarter_sine = 9'd361;
      7'd33:   quarter_sine = 9'd370;
      7'd34:   quarter_sine = 9'd379;
      7'd35:   quarter_sine = 9'd387;
      7'd36:   quarter_sine = 9'd395;
      7'd37:   quarter_sine = 9'd403;
      7'd38:   quarter_sine = 9'd410;
      7'd39:   quarter_sine = 9'd418;
      7'd40:   quarter_sine = 9'd425;
      7'd41:   quarter_sine = 9'd432;
      7'd42:   quarter_sine = 9'd438;
      7'd43:   quarter_sine = 9'd445;
      7'd44:   quarter_sine = 9'd451;
      7'd45:   quarter_sine = 9'd456;
      7'd46:   quarter_sine = 9'd462;
      7'd47:   quarter_sine = 9'd467;
      7'd48:   quarter_sine = 9'd472;
      7'd49:   quarter_sine = 9'd477;
      7'd50:   quarter_sine = 9'd481;
      7'd51:   quarter_sine = 9'd485;
      7'd52:   quarter_sine = 9'd489;
      7'd53:   quarter_sine = 9'd492;
      7'd54:   quarter_sine = 9'd496;
      7'd55:   quarter_sine = 9'd499;
      7'd56:   quarter_sine = 9'd501;
      7'd57:   quarter_sine = 9'd503;
      7'd58:   quarter_sine = 9'd505;
      7'd59:   quarter_sine = 9'd507;
      7'd60:   quarter_sine = 9'd509;
      7'd61:   quarter_sine = 9'd510;
      7'd62:   quarter_sine = 9'd510;
      default: quarter_sine = 9'd511;
    endcase
  endfunction

  logic [19:0] frequency_wide;
  logic [19:0] block_phase;
  logic [19:0] block_base;
  logic [19:0] block_addend;
  logic        block_carry;
  logic [19:0] block_next;
  logic [19:0] phase;

  assign frequency_wide = {{4{frequency[15]}}, frequency};

  // ==========================================================================
  // Block start phase
  // ==========================================================================

  // One adder serves the block step (32 F) and the shift-and-add product
  // (L - 4) F of the estimation passes, taken most significant bit first.
  always_comb begin
    block_base   = block_phase;
    block_addend = '0;
    block_carry  = 1'b0;
    case (block_command)
      BLOCK_LOAD: begin
        block_base   = '0;
        block_addend = frequency_wide;
      end
      BLOCK_ADVANCE: begin
        block_addend = {frequency_wide[14:0], 5'b0};
      end
      BLOCK_DOUBLE: begin
        block_base   = {block_phase[18:0], 1'b0};
      end
      BLOCK_DOUBLE_ADD: begin
        block_base   = {block_phase[18:0], 1'b0};
        block_addend = frequency_wide;
      end
      BLOCK_DOUBLE_SUBTRACT: begin
        block_base   = {block_phase[18:0], 1'b0};
        block_addend = ~frequency_wide;
        block_carry  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign block_next = block_base + block_addend + 20'(block_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_phase <= '0;
    end else if (block_command == BLOCK_CLEAR) begin
      block_phase <= '0;
    end else if (block_command != BLOCK_HOLD) begin
      block_phase <= block_next;
    end
  end

  // ==========================================================================
  // Sample phase
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      case (phase_command)
        PHASE_CLEAR: phase <= '0;
        PHASE_START: phase <= block_phase;
        PHASE_STEP:  phase <= phase + {frequency_wide[18:0], 1'b0};
        default:     phase <= phase;
      endcase
    end
  end

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  logic [1:0] quadrant;
  logic [6:0] rising_index;
  logic [6:0] falling_index;
  logic [8:0] rising_value;
  logic [8:0] falling_value;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;
  logic [9:0] sine_next;
  logic [9:0] cosine_next;

  assign quadrant      = phase[19:18];
  assign rising_index  = {1'b0, phase[17:12]};
  assign falling_index = 7'd64 - rising_index;
  assign rising_value  = quarter_sine(rising_index);
  assign falling_value = quarter_sine(falling_index);

  assign sine_magnitude   = quadrant[0] ? falling_value : rising_value;
  assign cosine_magnitude = quadrant[0] ? rising_value  : falling_value;

  assign sine_next   = quadrant[1]               ? -{1'b0, sine_magnitude}   : {1'b0, sine_magnitude};
  assign cosine_next = (quadrant[1] ^ quadrant[0]) ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

  always_ff @(posedge clk) begin
    sine   <= sine_next;
    cosine <= cosine_next;
  end

endmodule
