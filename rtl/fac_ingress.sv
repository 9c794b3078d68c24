// Descriptor input register, type decode and the descriptor pipeline to the broadcast.
module fac_ingress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ready,
  input  logic                desc_valid,
  input  logic [147:0]        desc_data,
  output logic                slot,            // T0, its edge was a slot
  output logic                packet,          // T0
  output logic [15:0]         port_select,     // T0, one-hot
  output logic [13:0]         length,          // T0
  output logic [127:0]        key,             // T0
  output logic                config_write,    // T0
  output logic [7:0]          config_address,  // T0
  output logic [63:0]         config_data,     // T0
  input  logic [8:0]          hash_a,          // T1
  input  logic [5:0]          hash_b,          // T1
  output logic [7:0]          slice_valid,     // T2
  output logic [127:0]        slice_key,       // T2
  output logic [13:0]         slice_length,    // T2
  output logic [5:0]          bucket_a,        // T2
  output logic [5:0]          bucket_b         // T2
);

  localparam logic [1:0] TYPE_PACKET = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;

  // T0 INPUT REGISTER
  // The port is decoded ahead of the register, because the rate select that it drives
  // starts the longest path of T1.
  logic         t0_valid;
  logic [1:0]   t0_type;
  logic [15:0]  port_decode;

  always_comb begin
    for (int index = 0; index < 16; index++)
      port_decode[index] = desc_data[145:142] == 4'(index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_valid <= 1'b0;
      slot <= 1'b0;
    end else begin
      t0_valid <= desc_valid & ready;
      slot <= ready;
    end
  end

  always_ff @(posedge clk) begin
    t0_type <= desc_data[147:146];
    port_select <= port_decode;
    length <= desc_data[141:128];
    key <= desc_data[127:0];
  end

  // TYPE DECODE
  assign packet = t0_valid && t0_type == TYPE_PACKET;
  assign config_write = t0_valid && t0_type == TYPE_CONFIG;
  assign config_address = key[71:64];
  assign config_data = key[63:0];

  // T1
  logic         t1_packet;
  logic [127:0] t1_key;
  logic [13:0]  t1_length;

  always_ff @(posedge clk) begin
    if (!rst_n)
      t1_packet <= 1'b0;
    else
      t1_packet <= packet;
  end

  always_ff @(posedge clk) begin
    t1_key <= key;
    t1_length <= length;
  end

  // T2 SLICE DECODE
  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_valid <= '0;
    else
      for (int slice = 0; slice < 8; slice++)
        slice_valid[slice] <= t1_packet && hash_a[8:6] == 3'(slice);
  end

  always_ff @(posedge clk) begin
    slice_key <= t1_key;
    slice_length <= t1_length;
    bucket_a <= hash_a[5:0];
    bucket_b <= hash_b;
  end

endmodule
