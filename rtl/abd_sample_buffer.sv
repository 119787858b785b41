// ============================================================================
// abd_sample_buffer.sv  sample macros, read capture and select hub
// ============================================================================

module abd_sample_buffer
  import abd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [1:0]  write_carrier,
  input  logic [8:0]  write_index,
  input  logic [31:0] write_data,

  input  logic [7:0]  read_select,
  input  logic [7:0]  read_row,
  input  logic        read_half,

  output logic [15:0] select_sample
);

  logic [SAMPLE_MACROS-1:0]       select_latched;
  logic [SAMPLE_MACROS-1:0]       select_captured;
  logic                           half_latched;
  logic                           half_captured;
  logic [SAMPLE_MACROS-1:0][31:0] read_data;
  logic [SAMPLE_MACROS-1:0][31:0] capture;
  logic [31:0]                    selected_word;

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar m = 0; m < SAMPLE_MACROS; m++) begin : g_macro
    logic macro_write;

    assign macro_write = write_enable
                       & (write_carrier == 2'(m / 2))
                       & (write_index[8] == 1'(m % 2));

    abd_sram_256x32 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (macro_write),
      .write_address (write_index[7:0]),
      .write_data    (write_data),
      .read_enable   (read_select[m]),
      .read_address  (read_row),
      .read_data     (read_data[m])
    );

    // The read completes half a cycle after the latching edge, so the
    // capture register takes dout1 with no logic in front of it.
    always_ff @(posedge clk) begin
      capture[m] <= read_data[m];
    end
  end

  // ==========================================================================
  // Select delayed with the address
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_latched  <= '0;
      select_captured <= '0;
      half_latched    <= 1'b0;
      half_captured   <= 1'b0;
    end else begin
      select_latched  <= read_select;
      select_captured <= select_latched;
      half_latched    <= read_half;
      half_captured   <= half_latched;
    end
  end

  // ==========================================================================
  // Select hub
  // ==========================================================================

  always_comb begin
    selected_word = '0;
    for (int m = 0; m < SAMPLE_MACROS; m++) begin
      selected_word = selected_word | (capture[m] & {32{select_captured[m]}});
    end
  end

  assign select_sample = half_captured ? selected_word[31:16] : selected_word[15:0];

endmodule
