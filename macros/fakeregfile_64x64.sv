// Behavioural model of the kit's 64 x 64 register file with one read and one write port.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ
  // A read of the word written at the same edge is undefined in the macro, so the
  // model returns the old word inverted to make any use of it show. Both clocks are
  // taken to be one net, as they are in the design.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= ~mem[raddr_in];
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
