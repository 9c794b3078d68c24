// Wallace-style reduction of fourteen partial products to two rows with 4:2 compressors.
module fac_compress_tree #(
  parameter int WIDTH = 32
) (
  input  logic [13:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  // Every level compresses all of its rows at once, in the Wallace tree of section 4.1 of "Design
  // and Implementation of 32-bit Wallace Multiplier using Compressors and Various Adders" and
  // section II of "Performance Evaluation of High Speed Compressors for High Speed Multipliers
  // Using 90nm Technology". Fourteen rows take three levels of 4:2 compressors (14, 8, 4, 2).
  // Columns that only zeros reach are removed by synthesis.

  // LEVEL 1
  logic [2:0][WIDTH-1:0] level1_sum;
  logic [2:0][WIDTH-1:0] level1_carry;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    fac_compress_row #(.WIDTH(WIDTH)) u_row (
      .a(rows[4 * group]),
      .b(rows[4 * group + 1]),
      .c(rows[4 * group + 2]),
      .d(rows[4 * group + 3]),
      .sum(level1_sum[group]),
      .carry(level1_carry[group])
    );
  end

  // LEVEL 2
  logic [WIDTH-1:0] level2_low_sum;
  logic [WIDTH-1:0] level2_low_carry;
  logic [WIDTH-1:0] level2_high_sum;
  logic [WIDTH-1:0] level2_high_carry;

  fac_compress_row #(.WIDTH(WIDTH)) u_level2_low (
    .a(level1_sum[0]),
    .b(level1_carry[0]),
    .c(level1_sum[1]),
    .d(level1_carry[1]),
    .sum(level2_low_sum),
    .carry(level2_low_carry)
  );

  // Rows 12 and 13 join here, one level late, because level 1 takes rows four at a time.
  fac_compress_row #(.WIDTH(WIDTH)) u_level2_high (
    .a(level1_sum[2]),
    .b(level1_carry[2]),
    .c(rows[12]),
    .d(rows[13]),
    .sum(level2_high_sum),
    .carry(level2_high_carry)
  );

  // LEVEL 3
  fac_compress_row #(.WIDTH(WIDTH)) u_level3 (
    .a(level2_low_sum),
    .b(level2_low_carry),
    .c(level2_high_sum),
    .d(level2_high_carry),
    .sum,
    .carry
  );

endmodule
