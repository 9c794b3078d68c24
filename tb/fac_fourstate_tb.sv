// Four-state check that no control output of fac is unknown once reset has acted.
`timescale 1ns/1ps
module fac_fourstate_tb;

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

  int unsigned  errors;
  int unsigned  records;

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

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #0.4165 clk = ~clk;
  end

  // DESCRIPTORS
  function automatic logic [147:0] packet(logic [127:0] key);
    return {2'd0, 4'(key[3:0]), 14'd1500, key};
  endfunction

  function automatic logic [147:0] period_write(logic [31:0] period);
    return {2'd1, 4'd0, 14'd0, 56'd0, 8'h50, 32'd0, period};
  endfunction

  // CHECKS
  // Control outputs are judged at every falling edge after the first reset has acted,
  // and records whenever they are valid.
  bit judged;

  always @(negedge clk) begin
    if (judged) begin
      if ($isunknown({desc_ready, exp_valid})) begin
        errors++;
        $error("control output unknown: desc_ready %b exp_valid %b", desc_ready, exp_valid);
      end else if (exp_valid && $isunknown(exp_data)) begin
        errors++;
        $error("valid record with unknown bits");
      end
    end
  end

  always @(posedge clk) begin
    if (judged && exp_valid === 1'b1 && exp_ready === 1'b1)
      records++;
  end

  // STIMULUS
  // Inputs start unknown, as at power-up. The reset is the specification's minimum.
  initial begin
    judged = 1'b0;
    rst_n = 1'bx;
    desc_valid = 1'bx;
    desc_data = 'x;
    exp_ready = 1'bx;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    desc_valid = 1'b0;
    exp_ready = 1'b0;
    judged = 1'b1;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait (desc_ready === 1'b1);
    #0.1;
    desc_valid = 1'b1;
    desc_data = period_write(32'd64);
    @(posedge clk);
    for (int cycle = 0; cycle < 3000; cycle++) begin
      #0.1;
      desc_data = packet({$urandom, $urandom, $urandom, 28'(cycle % 700), 4'(cycle)});
      exp_ready = 1'($urandom_range(0, 3) != 0);
      @(posedge clk);
    end
    #0.1;
    desc_valid = 1'b0;
    exp_ready = 1'b1;
    repeat (2000) @(posedge clk);
    if (records == 0) begin
      errors++;
      $error("no record left the block, so the record check judged nothing");
    end
    if (errors == 0)
      $display("FOURSTATE PASS: %0d records, no unknown control output after reset", records);
    else
      $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
