// H3 hash of the flow key, one parity of the masked key for each matrix column.
module fac_hash #(
  parameter int BITS = 9
) (
  input  logic                    clk,
  input  logic [127:0]            key,
  input  logic [BITS-1:0][127:0]  matrix,
  output logic [BITS-1:0]         hash
);

  logic [BITS-1:0] parity;

  always_comb begin
    for (int column = 0; column < BITS; column++)
      parity[column] = ^(key & matrix[column]);
  end

  // T1 REGISTER
  always_ff @(posedge clk) begin
    hash <= parity;
  end

endmodule
