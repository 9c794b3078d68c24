// Scan shift through both chains of the fac_slice netlist.
`timescale 1ns/1ps
module fac_slice_scan_tb;

  localparam int CHAINS  = 2;
  localparam int PATTERN = 4096;         // pattern bits, and the longest chain that can be measured
  localparam int CYCLES  = 2 * PATTERN;
  localparam int HEAD    = 64;           // leading pattern bits that mark its arrival

  logic         clk;
  logic         rst_n;
  logic         bc_valid;
  logic [127:0] bc_key;
  logic [13:0]  bc_len;
  logic [5:0]   bc_bucket_a;
  logic [5:0]   bc_bucket_b;
  logic         bc_admit;
  logic         bc_tick;
  logic [3:0]   bc_epoch;
  logic         ex_valid;
  logic         ex_ready;
  logic [204:0] ex_data;
  logic         ex_sweep_done;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  logic         shifted  [CHAINS][CYCLES];
  logic         captured [CHAINS][CYCLES];
  int unsigned  failures;

  fac_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_key(bc_key),
    .bc_len(bc_len),
    .bc_bucket_a(bc_bucket_a),
    .bc_bucket_b(bc_bucket_b),
    .bc_admit(bc_admit),
    .bc_tick(bc_tick),
    .bc_epoch(bc_epoch),
    .ex_valid(ex_valid),
    .ex_ready(ex_ready),
    .ex_data(ex_data),
    .ex_sweep_done(ex_sweep_done),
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
    bc_valid = 1'b0;
    bc_key = '0;
    bc_len = '0;
    bc_bucket_a = '0;
    bc_bucket_b = '0;
    bc_admit = 1'b0;
    bc_tick = 1'b0;
    bc_epoch = '0;
    ex_ready = 1'b0;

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
