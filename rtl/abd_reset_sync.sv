// ============================================================================
// abd_reset_sync.sv  reset synchronizer with scan bypass
// ============================================================================

module abd_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan bypass
  assign reset_out_n = scan_mode ? reset_in_n : stage_2;

endmodule
