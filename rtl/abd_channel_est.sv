// ============================================================================
// abd_channel_est.sv  hypothesis and sequence choice, channel taps
// ============================================================================

module abd_channel_est
  import abd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      estimation_start,
  input  logic                      result_valid,
  input  logic [3:0]                result_index,
  input  logic [1:0]                result_sequence,
  input  logic                      result_estimation,
  input  logic [HYPOTHESES-1:0][14:0] result_real,
  input  logic [HYPOTHESES-1:0][14:0] result_imag,
  input  logic [HYPOTHESES-1:0][26:0] result_energy,

  output logic                      choice_valid,
  output logic [2:0]                choice_hypothesis,
  output logic [1:0]                choice_sequence,
  output logic [4:0][8:0]           tap_real,
  output logic [4:0][8:0]           tap_imag,
  output logic                      busy
);

  localparam int H = HYPOTHESES;

  logic                 take;
  logic                 take_edge;
  logic                 take_centre;
  logic                 take_after;
  logic                 take_last;

  logic [H-1:0][14:0]   edge_real;
  logic [H-1:0][14:0]   edge_imag;
  logic [H-1:0][14:0]   near_real;
  logic [H-1:0][14:0]   near_imag;

  logic [H-1:0]         lane_wins;
  logic [2:0]           lane_index;
  logic [26:0]          lane_energy;
  logic [14:0]          lane_real;
  logic [14:0]          lane_imag;

  logic [2:0]           winner_lane;
  logic [26:0]          winner_energy;
  logic [14:0]          winner_real;
  logic [14:0]          winner_imag;
  logic [1:0]           winner_sequence;

  logic                 chosen;
  logic                 replace;
  logic                 capturing;
  logic [26:0]          best_energy;
  logic [2:0]           best_lane;
  logic [1:0]           best_sequence;
  logic [4:0][14:0]     raw_real;
  logic [4:0][14:0]     raw_imag;
  logic [14:0]          chosen_real;
  logic [14:0]          chosen_imag;

  logic                 scaling;
  logic [2:0]           scale_index;
  logic [14:0]          scale_real_in;
  logic [14:0]          scale_imag_in;
  logic [8:0]           scaled_real;
  logic [8:0]           scaled_imag;
  logic [8:0]           rotated_real;
  logic [8:0]           rotated_imag;

  // --------------------------------------------------------------------------
  // Result bus decode
  // --------------------------------------------------------------------------

  assign take        = result_valid & result_estimation;
  assign take_edge   = take & (result_index == 4'd0);
  assign take_centre = take & (result_index == 4'd2);
  assign take_after  = take & (result_index == 4'd3);
  assign take_last   = take & (result_index == 4'd4);

  // --------------------------------------------------------------------------
  // Outer taps of every lane
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take_edge) begin
      edge_real <= result_real;
      edge_imag <= result_imag;
    end
    if (take & (result_index == 4'd1)) begin
      near_real <= result_real;
      near_imag <= result_imag;
    end
  end

  // --------------------------------------------------------------------------
  // Strongest lane of the pass, smaller lane on equal energies
  // --------------------------------------------------------------------------

  always_comb begin
    for (int h = 0; h < H; h++) begin
      lane_wins[h] = 1'b1;
      for (int other = 0; other < H; other++) begin
        if (other < h && result_energy[h] <= result_energy[other]) begin
          lane_wins[h] = 1'b0;
        end
        if (other > h && result_energy[h] < result_energy[other]) begin
          lane_wins[h] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    lane_index  = '0;
    lane_energy = '0;
    lane_real   = '0;
    lane_imag   = '0;
    for (int h = 0; h < H; h++) begin
      lane_index  = lane_index | ({3{lane_wins[h]}} & 3'(h));
      lane_energy = lane_energy | ({27{lane_wins[h]}} & result_energy[h]);
      lane_real   = lane_real | ({15{lane_wins[h]}} & result_real[h]);
      lane_imag   = lane_imag | ({15{lane_wins[h]}} & result_imag[h]);
    end
  end

  always_ff @(posedge clk) begin
    if (take_centre) begin
      winner_lane     <= lane_index;
      winner_energy   <= lane_energy;
      winner_real     <= lane_real;
      winner_imag     <= lane_imag;
      winner_sequence <= result_sequence;
    end
  end

  // --------------------------------------------------------------------------
  // Choice over the passes
  // --------------------------------------------------------------------------

  // Passes arrive in sequence order, so a strictly larger energy is needed
  // to replace the choice and the smaller sequence wins a tie.
  assign replace = ~chosen | (winner_energy > best_energy);

  assign chosen_real = result_real[best_lane];
  assign chosen_imag = result_imag[best_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen    <= 1'b0;
      capturing <= 1'b0;
    end else if (estimation_start) begin
      chosen    <= 1'b0;
      capturing <= 1'b0;
    end else if (take_after) begin
      chosen    <= 1'b1;
      capturing <= replace;
    end else if (take_last) begin
      capturing <= 1'b0;
    end
  end

  // The scaled taps overwrite the raw values in place and drive the outputs
  always_ff @(posedge clk) begin
    if (scaling) begin
      raw_real[scale_index] <= 15'(signed'(rotated_real));
      raw_imag[scale_index] <= 15'(signed'(rotated_imag));
    end else if (take_after && replace) begin
      best_energy   <= winner_energy;
      best_lane     <= winner_lane;
      best_sequence <= winner_sequence;
      raw_real[0]   <= edge_real[winner_lane];
      raw_imag[0]   <= edge_imag[winner_lane];
      raw_real[1]   <= near_real[winner_lane];
      raw_imag[1]   <= near_imag[winner_lane];
      raw_real[2]   <= winner_real;
      raw_imag[2]   <= winner_imag;
      raw_real[3]   <= result_real[winner_lane];
      raw_imag[3]   <= result_imag[winner_lane];
    end else if (take_last && capturing) begin
      raw_real[4]   <= chosen_real;
      raw_imag[4]   <= chosen_imag;
    end
  end

  // --------------------------------------------------------------------------
  // Scaling and rotation of the taps
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaling      <= 1'b0;
      scale_index  <= '0;
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= scaling & (scale_index == 3'd4);
      if (take_last && result_sequence == 2'd2) begin
        scaling     <= 1'b1;
        scale_index <= '0;
      end else if (scaling) begin
        scaling     <= scale_index != 3'd4;
        scale_index <= scale_index + 3'd1;
      end
    end
  end

  assign scale_real_in = raw_real[scale_index];
  assign scale_imag_in = raw_imag[scale_index];

  // T(v) = (25 v + 512) >>> 10
  function automatic logic [8:0] scale_tap(input logic [14:0] value);
    logic signed [20:0] wide;
    logic signed [20:0] sum;
    wide = 21'(signed'(value));
    sum  = (wide <<< 4) + (wide <<< 3) + wide + 21'sd512;
    return 9'(sum >>> 10);
  endfunction

  assign scaled_real = scale_tap(scale_real_in);
  assign scaled_imag = scale_tap(scale_imag_in);

  // g(i) = T(H(i - 2)) j^(2 - i)
  always_comb begin
    case (scale_index)
      3'd0, 3'd4: begin
        rotated_real = -scaled_real;
        rotated_imag = -scaled_imag;
      end
      3'd1: begin
        rotated_real = -scaled_imag;
        rotated_imag = scaled_real;
      end
      3'd3: begin
        rotated_real = scaled_imag;
        rotated_imag = -scaled_real;
      end
      default: begin
        rotated_real = scaled_real;
        rotated_imag = scaled_imag;
      end
    endcase
  end

  for (genvar i = 0; i < 5; i++) begin : g_tap
    assign tap_real[i] = raw_real[i][8:0];
    assign tap_imag[i] = raw_imag[i][8:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_hypothesis <= '0;
      choice_sequence   <= '0;
    end else if (scaling && scale_index == 3'd4) begin
      choice_hypothesis <= best_lane;
      choice_sequence   <= best_sequence;
    end
  end

  assign busy = scaling | choice_valid;

endmodule
