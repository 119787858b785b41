// ============================================================================
// abd_metric_buffer.sv  metric macros, lane write queue, picker port
// ============================================================================

module abd_metric_buffer
  import abd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        write_clear,
  input  logic                        word_valid,
  input  logic [HYPOTHESES-1:0][31:0] word,
  output logic                        write_done,

  input  logic                        read_enable,
  input  logic [7:0]                  read_row,
  output logic [1:0][31:0]            read_data
);

  localparam int PAIRS = LANE_PAIRS;

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // Every lane holds its word for four cycles, so the queue is a slot count:
  // lanes 2j and 2j + 1 are written j cycles after the word arrives.
  logic [1:0] slot;
  logic       slot_active;
  logic       slot_last;
  logic [6:0] row;
  logic [7:0] write_row;

  assign slot_active = word_valid | (slot != 2'd0);
  assign slot_last   = (slot == 2'(PAIRS - 1));
  assign write_row   = 8'(slot) * 8'(METRIC_ROWS) + 8'(row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      row  <= '0;
    end else if (write_clear) begin
      slot <= '0;
      row  <= '0;
    end else if (slot_active) begin
      slot <= slot_last ? 2'd0 : slot + 2'd1;
      if (slot_last) begin
        row <= row + 7'd1;
      end
    end
  end

  assign write_done = (row == 7'(METRIC_ROWS));

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [1:0][31:0] macro_read_data;

  for (genvar m = 0; m < METRIC_MACROS; m++) begin : g_macro
    logic        macro_write;
    logic [31:0] macro_word;

    always_comb begin
      macro_word = '0;
      for (int j = 0; j < PAIRS; j++) begin
        if (2 * j + m < HYPOTHESES && slot == 2'(j)) begin
          macro_word = word[2 * j + m];
        end
      end
    end

    // The last pair has no odd lane when the lane count is odd.
    assign macro_write = slot_active & ((HYPOTHESES % 2 == 0) | (m == 0) | ~slot_last);

    abd_sram_256x32 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (macro_write),
      .write_address (write_row),
      .write_data    (macro_word),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (macro_read_data[m])
    );

    always_ff @(posedge clk) begin
      read_data[m] <= macro_read_data[m];
    end
  end

endmodule
