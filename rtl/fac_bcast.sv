// One register stage of the broadcast to the slices.
module fac_bcast #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] in_valid,
  input  logic [127:0]      in_key,
  input  logic [13:0]       in_length,
  input  logic [5:0]        in_bucket_a,
  input  logic [5:0]        in_bucket_b,
  input  logic              in_admit,
  input  logic              in_tick,
  input  logic [3:0]        in_epoch,
  output logic [SLICES-1:0] out_valid,
  output logic [127:0]      out_key,
  output logic [13:0]       out_length,
  output logic [5:0]        out_bucket_a,
  output logic [5:0]        out_bucket_b,
  output logic              out_admit,
  output logic              out_tick,
  output logic [3:0]        out_epoch
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_tick <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_tick <= in_tick;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    out_key <= in_key;
    out_length <= in_length;
    out_bucket_a <= in_bucket_a;
    out_bucket_b <= in_bucket_b;
    out_admit <= in_admit;
    out_epoch <= in_epoch;
  end

endmodule
