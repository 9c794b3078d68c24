// Saturated admission threshold, from the inverted outputs of the product's pipeline registers.
module fac_admit_saturated (
  input  logic [30:0] sum_n,
  input  logic [31:7] carry_n,
  output logic        saturated
);

  logic [31:0] product;

  assign product = {1'b0, ~sum_n} + {~carry_n, 7'd0};
  assign saturated = product >= 32'hFF_FFFF;

endmodule
