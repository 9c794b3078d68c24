// Configuration registers, written by configuration descriptors from the input register.
module fac_config (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                write,
  input  logic [7:0]          address,
  input  logic [63:0]         data,
  output logic [8:0][127:0]   hash_a,
  output logic [5:0][127:0]   hash_b,
  output logic [15:0][17:0]   rate,
  output logic [31:0]         period,
  output logic                seed_load,
  output logic [62:0]         seed
);

  localparam logic [7:0] HASH_A_BASE = 8'h00;
  localparam logic [7:0] HASH_B_BASE = 8'h20;
  localparam logic [7:0] RATE_BASE = 8'h40;
  localparam logic [7:0] PERIOD_ADDRESS = 8'h50;
  localparam logic [7:0] SEED_ADDRESS = 8'h51;

  // Bit i of column j is set when i mod columns equals j.
  function automatic logic [127:0] column_reset(int columns, int column);
    logic [127:0] bits;
    for (int i = 0; i < 128; i++)
      bits[i] = i % columns == column;
    return bits;
  endfunction

  // RESET VALUES
  // Every bank opens its clock gate during reset. Each bit then loads one of two reset forms
  // of the data, chosen by its reset value, so the forms are shared by all banks.
  logic [63:0] data_or_zero;
  logic [63:0] data_or_one;

  assign data_or_zero = data & {64{rst_n}};
  assign data_or_one = data | {64{!rst_n}};

  // HASH A MATRIX
  for (genvar column = 0; column < 9; column++) begin : g_hash_a
    localparam logic [127:0] RESET = column_reset(9, column);
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic enable;
      logic gated_clk;

      assign enable = !rst_n || (write && address == HASH_A_BASE + 8'(2 * column + half));

      fac_clock_gate u_gate (
        .clk,
        .enable,
        .test_enable(scan_en),
        .gated_clk
      );

      logic [63:0] bank;

      always_ff @(posedge gated_clk) begin
        bank <= (data_or_one & RESET[64 * half +: 64]) | (data_or_zero & ~RESET[64 * half +: 64]);
      end

      assign hash_a[column][64 * half +: 64] = bank;
    end
  end

  // HASH B MATRIX
  for (genvar column = 0; column < 6; column++) begin : g_hash_b
    localparam logic [127:0] RESET = column_reset(6, column);
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic enable;
      logic gated_clk;

      assign enable = !rst_n || (write && address == HASH_B_BASE + 8'(2 * column + half));

      fac_clock_gate u_gate (
        .clk,
        .enable,
        .test_enable(scan_en),
        .gated_clk
      );

      logic [63:0] bank;

      always_ff @(posedge gated_clk) begin
        bank <= (data_or_one & RESET[64 * half +: 64]) | (data_or_zero & ~RESET[64 * half +: 64]);
      end

      assign hash_b[column][64 * half +: 64] = bank;
    end
  end

  // RATES
  for (genvar port = 0; port < 16; port++) begin : g_rate
    logic enable;
    logic gated_clk;

    assign enable = !rst_n || (write && address == RATE_BASE + 8'(port));

    fac_clock_gate u_gate (
      .clk,
      .enable,
      .test_enable(scan_en),
      .gated_clk
    );

    logic [17:0] bank;

    always_ff @(posedge gated_clk) begin
      bank <= data_or_one[17:0];
    end

    assign rate[port] = bank;
  end

  // PERIOD
  logic period_enable;
  logic period_clk;

  assign period_enable = !rst_n || (write && address == PERIOD_ADDRESS);

  fac_clock_gate u_period_gate (
    .clk,
    .enable(period_enable),
    .test_enable(scan_en),
    .gated_clk(period_clk)
  );

  always_ff @(posedge period_clk) begin
    period <= data_or_zero[31:0];
  end

  // SEED
  // The draw generator holds the seed, so a write here only loads it.
  assign seed_load = write && address == SEED_ADDRESS;
  assign seed = data[62:0];

endmodule
