// ============================================================================
// abd_sram_256x32.sv  256 x 32 two-port SRAM macro wrapper
// ============================================================================

module abd_sram_256x32 (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 only ever writes, so web0 is tied low and csb0 selects the
  // write. dout0 is left open.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
