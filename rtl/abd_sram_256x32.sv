// ============================================================================
// abd_sram_256x32.sv  256 x 32 two-port SRAM macro wrapper
// ============================================================================

module abd_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic write_clock;
  logic read_clock;
  logic write_enable_last;
  logic read_enable_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_last <= 1'b0;
      read_enable_last  <= 1'b0;
    end else begin
      write_enable_last <= write_enable;
      read_enable_last  <= read_enable;
    end
  end

  // Each port is clocked only in the cycles that select it and in the one
  // after. The macro's clock pins draw the same energy on every edge whether
  // or not the port is selected, and the ports are idle in most cycles. The
  // trailing edge deselects the port, because the macro keeps a selected
  // port's word line open while its clock is low.
  abd_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable | write_enable_last),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  abd_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable | read_enable_last),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  // Port 0 only ever writes, so web0 is tied low and csb0 selects the
  // write. dout0 is left open.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
