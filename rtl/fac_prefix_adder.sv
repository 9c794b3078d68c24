// Kogge-Stone prefix adder, sum modulo 2^WIDTH.
module fac_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Pre-processing, carry generation and post-processing as in section 3.2 of "Design and
  // Implementation of 32-bit Wallace Multiplier using Compressors and Various Adders".
  // Every level combines each bit with the one a span below and doubles the span, so a
  // carry passes log2(WIDTH) levels.
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  always_comb begin
    // PRE-PROCESSING
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;

    // CARRY GENERATION
    // Bits are taken from the top down, so each reads the level before from below it.
    for (int span = 1; span < WIDTH; span = 2 * span)
      for (int index = WIDTH - 1; index >= span; index--) begin
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index - span]);
        group_propagate[index] = group_propagate[index] & group_propagate[index - span];
      end

    // POST-PROCESSING
    sum = propagate ^ {group_generate[WIDTH-2:0], 1'b0};
  end

endmodule
