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

  logic [H-1:0]         winner_wins;
  logic [2:0]           winner_lane;
  logic [26:0]          winner_energy;
  logic [14:0]          winner_real;
  logic [14:0]          winner_imag;
  logic [1:0]           winner_sequence;

  logic                 chosen;
  logic                 replace;
  logic [14:0]          after_real;
  logic [14:0]          after_imag;
  logic [14:0]          last_real;
  logic [14:0]          last_imag;
  logic [14:0]          winner_edge_real;
  logic [14:0]          winner_edge_imag;
  logic [14:0]          winner_near_real;
  logic [14:0]          winner_near_imag;
  logic [14:0]          winner_result_real;
  logic [14:0]          winner_result_imag;
  logic [26:0]          best_energy;
  logic [2:0]           best_lane;
  logic [1:0]           best_sequence;
  logic [4:0][14:0]     raw_real;
  logic [4:0][14:0]     raw_imag;

  logic                 loading_next;
  logic                 loading;
  logic                 scale_start;
  logic                 scaling_next;
  logic                 scaling;
  logic                 holding;
  logic [4:0][14:0]     loaded_real;
  logic [4:0][14:0]     loaded_imag;
  logic [4:0][14:0]     turned_real;
  logic [4:0][14:0]     turned_imag;
  logic [2:0]           scale_step;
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
      winner_wins     <= lane_wins;
      winner_lane     <= lane_index;
      winner_energy   <= lane_energy;
      winner_real     <= lane_real;
      winner_imag     <= lane_imag;
      winner_sequence <= result_sequence;
    end
    if (take_after) begin
      after_real <= winner_result_real;
      after_imag <= winner_result_imag;
    end
    if (take_last) begin
      last_real <= winner_result_real;
      last_imag <= winner_result_imag;
    end
  end

  // Winner's own taps
  always_comb begin
    winner_edge_real   = '0;
    winner_edge_imag   = '0;
    winner_near_real   = '0;
    winner_near_imag   = '0;
    winner_result_real = '0;
    winner_result_imag = '0;
    for (int h = 0; h < H; h++) begin
      winner_edge_real   = winner_edge_real | ({15{winner_wins[h]}} & edge_real[h]);
      winner_edge_imag   = winner_edge_imag | ({15{winner_wins[h]}} & edge_imag[h]);
      winner_near_real   = winner_near_real | ({15{winner_wins[h]}} & near_real[h]);
      winner_near_imag   = winner_near_imag | ({15{winner_wins[h]}} & near_imag[h]);
      winner_result_real = winner_result_real | ({15{winner_wins[h]}} & result_real[h]);
      winner_result_imag = winner_result_imag | ({15{winner_wins[h]}} & result_imag[h]);
    end
  end

  // --------------------------------------------------------------------------
  // Choice over the passes
  // --------------------------------------------------------------------------

  // Passes arrive in sequence order, so a strictly larger energy is needed
  // to replace the choice and the smaller sequence wins a tie. The compare
  // is registered at tap 3, and a winning pass is loaded in the cycle after
  // tap 4, so that neither the compare nor the result bus decode reaches the
  // tap registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen  <= 1'b0;
      replace <= 1'b0;
    end else if (estimation_start) begin
      chosen  <= 1'b0;
      replace <= 1'b0;
    end else if (take_after) begin
      replace <= ~chosen | (winner_energy > best_energy);
    end else if (take_last) begin
      chosen  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      best_energy   <= winner_energy;
      best_lane     <= winner_lane;
      best_sequence <= winner_sequence;
    end
  end

  // --------------------------------------------------------------------------
  // Tap registers
  // --------------------------------------------------------------------------

  assign loaded_real = {last_real, after_real, winner_real, winner_near_real, winner_edge_real};
  assign loaded_imag = {last_imag, after_imag, winner_imag, winner_near_imag, winner_edge_imag};

  // During scaling the taps turn as a ring through the scaling register,
  // so every tap is read from raw_real[0] and written back at raw_real[4].
  // Six steps bring each scaled tap back to its own place.
  assign turned_real = {15'(signed'(rotated_real)), raw_real[4:1]};
  assign turned_imag = {15'(signed'(rotated_imag)), raw_imag[4:1]};

  // Scaling, loading and holding are one-hot, and each is a register that
  // drives all 150 tap registers directly. An enable decoded from them
  // would put one gate in front of those 150 loads.
  always_ff @(posedge clk) begin
    raw_real <= ({75{scaling}} & turned_real)
              | ({75{loading}} & loaded_real)
              | ({75{holding}} & raw_real);
    raw_imag <= ({75{scaling}} & turned_imag)
              | ({75{loading}} & loaded_imag)
              | ({75{holding}} & raw_imag);
  end

  // --------------------------------------------------------------------------
  // Scaling and rotation of the taps
  // --------------------------------------------------------------------------

  assign loading_next = take_last & replace;
  assign scaling_next = scale_start | (scaling & (scale_step != 3'd5));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading      <= 1'b0;
      scale_start  <= 1'b0;
      scaling      <= 1'b0;
      holding      <= 1'b1;
      scale_step   <= '0;
      choice_valid <= 1'b0;
    end else begin
      loading      <= loading_next;
      scale_start  <= take_last & (result_sequence == 2'd2);
      scaling      <= scaling_next;
      holding      <= ~(loading_next | scaling_next);
      scale_step   <= scaling ? scale_step + 3'd1 : 3'd0;
      choice_valid <= scaling & (scale_step == 3'd5);
    end
  end

  // T(v) = (25 v + 512) >>> 10
  function automatic logic [8:0] scale_tap(input logic [14:0] value);
    logic signed [20:0] wide;
    logic signed [20:0] sum;
    wide = 21'(signed'(value));
    sum  = (wide <<< 4) + (wide <<< 3) + wide + 21'sd512;
    return 9'(sum >>> 10);
  endfunction

  always_ff @(posedge clk) begin
    scaled_real <= scale_tap(raw_real[0]);
    scaled_imag <= scale_tap(raw_imag[0]);
  end

  // g(i) = T(H(i - 2)) j^(2 - i), where the scaling register holds tap
  // i = scale_step - 1
  always_comb begin
    case (scale_step)
      3'd1, 3'd5: begin
        rotated_real = -scaled_real;
        rotated_imag = -scaled_imag;
      end
      3'd2: begin
        rotated_real = -scaled_imag;
        rotated_imag = scaled_real;
      end
      3'd4: begin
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
    end else if (scaling && scale_step == 3'd5) begin
      choice_hypothesis <= best_lane;
      choice_sequence   <= best_sequence;
    end
  end

  assign busy = loading | scale_start | scaling | choice_valid;

endmodule
