// Admission decision: draw generator, length times rate, saturation and the compare.
module fac_admit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              packet,      // T0
  input  logic [15:0]       port_select, // T0, one-hot
  input  logic [13:0]       length,      // T0
  input  logic [15:0][17:0] rate,
  input  logic              seed_load,   // T0
  input  logic [62:0]       seed,        // T0
  output logic              admit        // T2
);

  localparam logic [62:0] STATE_RESET = 63'h0123_4567_89AB_CDEF;

  // DRAW GENERATOR
  // Fibonacci LFSR x^63 + x^62 + 1, stepped 24 times for each packet. The 24 new bits all
  // come from taps of the old state, so the steps are one level of XOR.
  logic [62:0] state;
  logic [62:0] stepped;
  logic [23:0] t1_draw;

  always_comb begin
    stepped = state;
    for (int step = 0; step < 24; step++)
      stepped = {stepped[61:0], stepped[62] ^ stepped[61]};
  end

  // A zero seed is loaded as 1, because the all-zero state never leaves zero.
  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= STATE_RESET;
    else if (seed_load)
      state <= seed == '0 ? 63'd1 : seed;
    else if (packet)
      state <= stepped;
  end

  always_ff @(posedge clk) begin
    t1_draw <= stepped[23:0];
  end

  // RATE SELECT AND PARTIAL PRODUCTS
  logic [17:0]       port_rate;
  logic [13:0][31:0] partial;

  always_comb begin
    port_rate = '0;
    for (int port = 0; port < 16; port++)
      port_rate |= rate[port] & {18{port_select[port]}};
  end

  for (genvar row = 0; row < 14; row++) begin : g_partial
    assign partial[row] = {14'd0, port_rate & {18{length[row]}}} << row;
  end

  // COMPRESSOR TREE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] tree_sum;
  logic [31:0] tree_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [30:0] t1_sum;
  logic [31:7] t1_carry;

  fac_compress_tree #(.WIDTH(32)) u_tree (
    .rows(partial),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  // This tree always leaves sum bit 31 and carry bits 6 to 0 at zero, so they are not registered.
  always_ff @(posedge clk) begin
    t1_sum <= tree_sum[30:0];
    t1_carry <= tree_carry[31:7];
  end

  // FINAL ADDER
  logic [31:0] product;

  fac_prefix_adder #(.WIDTH(32)) u_adder (
    .a({1'b0, t1_sum}),
    .b({t1_carry, 7'd0}),
    .sum(product)
  );

  // SATURATION AND COMPARE
  // A product of 2^24 or more admits every draw, including the all-ones draw that the
  // compare declines. A product of exactly 2^24 - 1 is not saturated.
  logic [23:0] threshold;
  logic        saturated;

  assign saturated = product[31:24] != '0;
  assign threshold = saturated ? '1 : product[23:0];

  always_ff @(posedge clk) begin
    admit <= t1_draw < threshold || saturated;
  end

endmodule
