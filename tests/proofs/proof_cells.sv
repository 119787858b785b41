// ============================================================================
// proof_cells.sv  behavioural kit cells for the formal harnesses
// ============================================================================

// Latch-based clock gate: the enable is caught while CLK is low
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
