// ============================================================================
// estimator_gate.sv  estimator with its clock gate held open
// ============================================================================

module estimator_gate
  import abd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        estimation_start,
  input  logic                        result_valid,
  input  logic [3:0]                  result_index,
  input  logic [1:0]                  result_sequence,
  input  logic                        result_estimation,
  input  logic [HYPOTHESES-1:0][14:0] result_real,
  input  logic [HYPOTHESES-1:0][14:0] result_imag,
  input  logic [HYPOTHESES-1:0][26:0] result_energy
);

  logic                  design_enable;
  logic                  design_clock;
  logic                  design_choice_valid;
  logic [2:0]            design_choice_hypothesis;
  logic [1:0]            design_choice_sequence;
  logic [4:0][8:0]       design_tap_real;
  logic [4:0][8:0]       design_tap_imag;
  logic                  design_busy;

  logic                  open_enable;
  logic                  open_clock;
  logic                  open_choice_valid;
  logic [2:0]            open_choice_hypothesis;
  logic [1:0]            open_choice_sequence;
  logic [4:0][8:0]       open_tap_real;
  logic [4:0][8:0]       open_tap_imag;
  logic                  open_busy;

  // --------------------------------------------------------------------------
  // Design as built
  // --------------------------------------------------------------------------

  assign design_enable = estimation_start | result_estimation | design_busy;

  abd_clock_gate_proof #(
    .STUCK (1'b0)
  ) u_design_gate (
    .clk         (clk),
    .enable      (design_enable),
    .test_enable (scan_en),
    .gated_clock (design_clock)
  );

  abd_channel_est u_design (
    .clk               (design_clock),
    .rst_n             (rst_n),
    .estimation_start  (estimation_start),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_sequence   (result_sequence),
    .result_estimation (result_estimation),
    .result_real       (result_real),
    .result_imag       (result_imag),
    .result_energy     (result_energy),
    .choice_valid      (design_choice_valid),
    .choice_hypothesis (design_choice_hypothesis),
    .choice_sequence   (design_choice_sequence),
    .tap_real          (design_tap_real),
    .tap_imag          (design_tap_imag),
    .busy              (design_busy)
  );

  // --------------------------------------------------------------------------
  // Mutant, gate enable stuck at 1
  // --------------------------------------------------------------------------

  assign open_enable = estimation_start | result_estimation | open_busy;

  abd_clock_gate_proof #(
    .STUCK (1'b1)
  ) u_open_gate (
    .clk         (clk),
    .enable      (open_enable),
    .test_enable (scan_en),
    .gated_clock (open_clock)
  );

  abd_channel_est u_open (
    .clk               (open_clock),
    .rst_n             (rst_n),
    .estimation_start  (estimation_start),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_sequence   (result_sequence),
    .result_estimation (result_estimation),
    .result_real       (result_real),
    .result_imag       (result_imag),
    .result_energy     (result_energy),
    .choice_valid      (open_choice_valid),
    .choice_hypothesis (open_choice_hypothesis),
    .choice_sequence   (open_choice_sequence),
    .tap_real          (open_tap_real),
    .tap_imag          (open_tap_imag),
    .busy              (open_busy)
  );

  // --------------------------------------------------------------------------
  // Reset before the first clock edge
  // --------------------------------------------------------------------------

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (open_choice_valid == design_choice_valid);
    assert (open_choice_hypothesis == design_choice_hypothesis);
    assert (open_choice_sequence == design_choice_sequence);
    assert (open_tap_real == design_tap_real);
    assert (open_tap_imag == design_tap_imag);
    assert (open_busy == design_busy);
  end

  // --------------------------------------------------------------------------
  // Invariants for the induction
  // --------------------------------------------------------------------------

  // Every register but the scaling register agrees. The scaling register is
  // loaded from raw_real[0] in the scale_start cycle, so it agrees while
  // the taps turn. Both copies power up alike.
  logic registers_match;
  logic design_consistent;

  assign registers_match = u_open.edge_real == u_design.edge_real
                        && u_open.edge_imag == u_design.edge_imag
                        && u_open.near_real == u_design.near_real
                        && u_open.near_imag == u_design.near_imag
                        && u_open.winner_wins == u_design.winner_wins
                        && u_open.winner_lane == u_design.winner_lane
                        && u_open.winner_energy == u_design.winner_energy
                        && u_open.winner_real == u_design.winner_real
                        && u_open.winner_imag == u_design.winner_imag
                        && u_open.winner_sequence == u_design.winner_sequence
                        && u_open.chosen == u_design.chosen
                        && u_open.replace == u_design.replace
                        && u_open.after_real == u_design.after_real
                        && u_open.after_imag == u_design.after_imag
                        && u_open.last_real == u_design.last_real
                        && u_open.last_imag == u_design.last_imag
                        && u_open.best_energy == u_design.best_energy
                        && u_open.best_lane == u_design.best_lane
                        && u_open.best_sequence == u_design.best_sequence
                        && u_open.raw_real == u_design.raw_real
                        && u_open.raw_imag == u_design.raw_imag
                        && u_open.loading == u_design.loading
                        && u_open.scale_start == u_design.scale_start
                        && u_open.scaling == u_design.scaling
                        && u_open.holding == u_design.holding
                        && u_open.scale_step == u_design.scale_step
                        && u_open.choice_valid == u_design.choice_valid
                        && u_open.choice_hypothesis == u_design.choice_hypothesis
                        && u_open.choice_sequence == u_design.choice_sequence
                        && (!u_design.scaling || (u_open.scaled_real == u_design.scaled_real
                                                  && u_open.scaled_imag == u_design.scaled_imag));

  assign design_consistent = u_design.holding == !(u_design.loading || u_design.scaling)
                          && (u_design.scaling || u_design.scale_step == 3'd0
                              || (u_design.scale_step == 3'd6 && u_design.choice_valid));

  always_comb begin
    if (!reset_seen) begin
      assume (registers_match);
      assume (u_open.scaled_real == u_design.scaled_real);
      assume (u_open.scaled_imag == u_design.scaled_imag);
    end
    assert (registers_match);
    assert (design_consistent);
  end

endmodule
