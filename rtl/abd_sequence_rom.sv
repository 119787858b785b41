// ============================================================================
// abd_sequence_rom.sv  sync bits of the three sequences
// ============================================================================

module abd_sequence_rom (
  input  logic [1:0] sequence_number,
  input  logic [5:0] bit_index,
  output logic       sync_bit
);

  // Sync bits b(0) to b(40), b(0) in bit 0
  localparam logic [40:0] TS0 = 41'h03c5599fed2;
  localparam logic [40:0] TS1 = 41'h164f4611f2a;
  localparam logic [40:0] TS2 = 41'h1ddb06ae4f7;

  logic [40:0] sequence_bits;

  always_comb begin
    case (sequence_number)
      2'd1:    sequence_bits = TS1;
      2'd2:    sequence_bits = TS2;
      default: sequence_bits = TS0;
    endcase
  end

  assign sync_bit = (bit_index <= 6'd40) ? sequence_bits[bit_index] : 1'b0;

endmodule
