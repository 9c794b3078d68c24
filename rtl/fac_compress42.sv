// 4:2 compressor of one column, two full adders in series.
module fac_compress42 (
  input  logic a,
  input  logic b,
  input  logic c,
  input  logic d,
  input  logic carry_in,    // from the column below
  output logic sum,
  output logic carry,       // weight of the column above
  output logic carry_out    // to the column above, independent of carry_in
);

  // The two adders are chained as in section 2.2 of "Design and Implementation of 32-bit Wallace
  // Multiplier using Compressors and Various Adders". carry_out leaves the first adder, so carries
  // cross at most one column within a row.
  logic first_sum;

  // FIRST FULL ADDER
  assign first_sum = a ^ b ^ c;
  assign carry_out = (a & b) | (b & c) | (a & c);

  // SECOND FULL ADDER
  assign sum = first_sum ^ d ^ carry_in;
  assign carry = (first_sum & d) | (d & carry_in) | (first_sum & carry_in);

endmodule
