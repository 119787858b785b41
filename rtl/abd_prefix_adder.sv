// ============================================================================
// abd_prefix_adder.sv  Kogge-Stone adder for the trellis loops
// ============================================================================

module abd_prefix_adder #(
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0]           half_sum;
  logic [WIDTH:0]             carry;

  // Bit 0 takes the carry in as its generate term
  assign half_sum          = a ^ b;
  assign propagate_bits[0] = half_sum;
  assign generate_bits[0]  = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_bits[level + 1][i]  = generate_bits[level][i] |
                                              (propagate_bits[level][i] & generate_bits[level][i - SPAN]);
        assign propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - SPAN];
      end else begin : g_pass
        assign generate_bits[level + 1][i]  = generate_bits[level][i];
        assign propagate_bits[level + 1][i] = propagate_bits[level][i];
      end
    end
  end

  assign carry = {generate_bits[LEVELS], carry_in};
  assign sum   = half_sum ^ carry[WIDTH-1:0];

endmodule
