// Scan shift through the 16 chains of the fac netlist, each a top segment and a slice chain.
`timescale 1ns/1ps
module fac_scan_tb;

  localparam int CHAINS  = 16;
  localparam int PATTERN = 4096;         // pattern bits, and the longest chain that can be measured
  localparam int CYCLES  = 2 * PATTERN;
  localparam int HEAD    = 64;           // leading pattern bits that mark its arrival

  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [147:0] desc_data;
  logic         exp_valid;
  logic         exp_ready;
  logic [207:0] exp_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         shifted  [CHAINS][CYCLES];
  logic         captured [CHAINS][CYCLES];
  int unsigned  failures;

  fac dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CHAIN CHECK
  // The chain length is the offset at which the pattern's head leaves scan_out, in either
  // polarity. Every pattern bit must then follow in order, with that one polarity.
  task automatic judge(int chain);
    int length;
    bit inverted;
    int wrong;
    int first_wrong;

    length = -1;
    for (int offset = 1; offset <= CYCLES - PATTERN && length < 0; offset++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        bit same;
        same = 1'b1;
        for (int bit_index = 0; bit_index < HEAD && same; bit_index++)
          same = captured[chain][offset + bit_index] === (shifted[chain][bit_index] ^ 1'(polarity));
        if (same) begin
          length = offset;
          inverted = 1'(polarity);
        end
      end
    end

    if (length < 0) begin
      failures++;
      $display("SCAN chain %0d: pattern never reached scan_out[%0d] within %0d cycles", chain, chain, CYCLES);
      return;
    end

    wrong = 0;
    first_wrong = -1;
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      if (captured[chain][length + bit_index] !== (shifted[chain][bit_index] ^ inverted)) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = bit_index;
      end
    end

    if (wrong != 0) begin
      failures++;
      $display("SCAN chain %0d: %0d flops, %0d of %0d pattern bits wrong, first at bit %0d",
               chain, length, wrong, PATTERN, first_wrong);
    end else begin
      $display("SCAN chain %0d: %0d flops, %s, %0d pattern bits intact",
               chain, length, inverted ? "inverting" : "non-inverting", PATTERN);
    end
  endtask

  // STIMULUS
  // The pattern goes in on the falling edge, and scan_out is captured there, a full
  // half period after the rising edge that moved it.
  initial begin
    failures = 0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    exp_ready = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        shifted[chain][cycle] = 1'($urandom_range(0, 1));

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = shifted[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
