// Counter memory holding {packets, bytes} of one way of a subtable.
module fac_count_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // Every write replaces the whole word.
  fakeregfile_64x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
