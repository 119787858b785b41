// ============================================================================
// abd_pkg.sv  shared sizes and command codes
// ============================================================================

package abd_pkg;

  // Sizing
  localparam int HYPOTHESES = 3;

  localparam int SAMPLE_MACROS     = 8;
  localparam int METRIC_MACROS     = 2;
  localparam int LANE_PAIRS        = (HYPOTHESES + 1) / 2;

  // Search geometry
  localparam int SYNC_BITS         = 41;
  localparam int ACCUMULATORS      = 16;
  localparam int BLOCKS            = 11;
  localparam int PASS_CYCLES       = 56;
  localparam int SHORT_PASS_CYCLES = 48;
  localparam int ESTIMATION_CYCLES = 45;
  localparam int ESTIMATION_LAGS   = 5;
  localparam int WINDOW_OFFSET     = 8;
  localparam int METRIC_ROWS       = 84;
  localparam int PARITY_ROWS       = 42;

  // Oscillator phase commands
  localparam logic [1:0] PHASE_HOLD  = 2'd0;
  localparam logic [1:0] PHASE_CLEAR = 2'd1;
  localparam logic [1:0] PHASE_START = 2'd2;
  localparam logic [1:0] PHASE_STEP  = 2'd3;

  // Oscillator block phase commands
  localparam logic [2:0] BLOCK_HOLD            = 3'd0;
  localparam logic [2:0] BLOCK_CLEAR           = 3'd1;
  localparam logic [2:0] BLOCK_LOAD            = 3'd2;
  localparam logic [2:0] BLOCK_ADVANCE         = 3'd3;
  localparam logic [2:0] BLOCK_DOUBLE          = 3'd4;
  localparam logic [2:0] BLOCK_DOUBLE_ADD      = 3'd5;
  localparam logic [2:0] BLOCK_DOUBLE_SUBTRACT = 3'd6;

endpackage
