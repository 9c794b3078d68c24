// Four rows reduced to a sum row and a carry row by a row of 4:2 compressors.
module fac_compress_row #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry   // already at its own weight
);

  logic [WIDTH-2:0] carry_out;
  logic [WIDTH-1:0] carry_in;
  logic [WIDTH-2:0] column_carry;

  assign carry_in = {carry_out, 1'b0};

  // LOW COLUMNS
  for (genvar column = 0; column < WIDTH - 1; column++) begin : g_column
    fac_compress42 u_compress (
      .a(a[column]),
      .b(b[column]),
      .c(c[column]),
      .d(d[column]),
      .carry_in(carry_in[column]),
      .sum(sum[column]),
      .carry(column_carry[column]),
      .carry_out(carry_out[column])
    );
  end

  // TOP COLUMN
  // The result is taken modulo 2^WIDTH, so the top column keeps only its parity.
  assign sum[WIDTH-1] = a[WIDTH-1] ^ b[WIDTH-1] ^ c[WIDTH-1] ^ d[WIDTH-1] ^ carry_in[WIDTH-1];

  assign carry = {column_carry, 1'b0};

endmodule
