// Merge tree of the slices' export records and the output stage towards the export pins.
module fac_merge (
  input  logic              clk,
  input  logic              center_rst_n,
  input  logic              west_rst_n,
  input  logic              east_rst_n,
  input  logic              scan_en,
  input  logic [7:0]        slice_valid,
  input  logic [7:0][204:0] slice_data,
  output logic [7:0]        slice_ready,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [207:0]      out_data
);

  // LEAVES
  logic [3:0]        leaf_valid;
  logic [3:0][205:0] leaf_data;
  logic [3:0]        leaf_ready;

  fac_merge_node #(.WIDTH(205)) u_node_0_1 (
    .clk,
    .rst_n(west_rst_n),
    .scan_en,
    .lower_valid(slice_valid[0]),
    .lower_data(slice_data[0]),
    .lower_ready(slice_ready[0]),
    .upper_valid(slice_valid[1]),
    .upper_data(slice_data[1]),
    .upper_ready(slice_ready[1]),
    .out_valid(leaf_valid[0]),
    .out_data(leaf_data[0]),
    .out_ready(leaf_ready[0])
  );

  fac_merge_node #(.WIDTH(205)) u_node_2_3 (
    .clk,
    .rst_n(west_rst_n),
    .scan_en,
    .lower_valid(slice_valid[2]),
    .lower_data(slice_data[2]),
    .lower_ready(slice_ready[2]),
    .upper_valid(slice_valid[3]),
    .upper_data(slice_data[3]),
    .upper_ready(slice_ready[3]),
    .out_valid(leaf_valid[1]),
    .out_data(leaf_data[1]),
    .out_ready(leaf_ready[1])
  );

  fac_merge_node #(.WIDTH(205)) u_node_4_5 (
    .clk,
    .rst_n(east_rst_n),
    .scan_en,
    .lower_valid(slice_valid[4]),
    .lower_data(slice_data[4]),
    .lower_ready(slice_ready[4]),
    .upper_valid(slice_valid[5]),
    .upper_data(slice_data[5]),
    .upper_ready(slice_ready[5]),
    .out_valid(leaf_valid[2]),
    .out_data(leaf_data[2]),
    .out_ready(leaf_ready[2])
  );

  fac_merge_node #(.WIDTH(205)) u_node_6_7 (
    .clk,
    .rst_n(east_rst_n),
    .scan_en,
    .lower_valid(slice_valid[6]),
    .lower_data(slice_data[6]),
    .lower_ready(slice_ready[6]),
    .upper_valid(slice_valid[7]),
    .upper_data(slice_data[7]),
    .upper_ready(slice_ready[7]),
    .out_valid(leaf_valid[3]),
    .out_data(leaf_data[3]),
    .out_ready(leaf_ready[3])
  );

  // SECOND LEVEL
  logic [1:0]        half_valid;
  logic [1:0][206:0] half_data;
  logic [1:0]        half_ready;

  fac_merge_node #(.WIDTH(206)) u_node_0_3 (
    .clk,
    .rst_n(west_rst_n),
    .scan_en,
    .lower_valid(leaf_valid[0]),
    .lower_data(leaf_data[0]),
    .lower_ready(leaf_ready[0]),
    .upper_valid(leaf_valid[1]),
    .upper_data(leaf_data[1]),
    .upper_ready(leaf_ready[1]),
    .out_valid(half_valid[0]),
    .out_data(half_data[0]),
    .out_ready(half_ready[0])
  );

  fac_merge_node #(.WIDTH(206)) u_node_4_7 (
    .clk,
    .rst_n(east_rst_n),
    .scan_en,
    .lower_valid(leaf_valid[2]),
    .lower_data(leaf_data[2]),
    .lower_ready(leaf_ready[2]),
    .upper_valid(leaf_valid[3]),
    .upper_data(leaf_data[3]),
    .upper_ready(leaf_ready[3]),
    .out_valid(half_valid[1]),
    .out_data(half_data[1]),
    .out_ready(half_ready[1])
  );

  // ROOT
  logic         root_valid;
  logic [207:0] root_data;
  logic         root_ready;

  fac_merge_node #(.WIDTH(207)) u_node_0_7 (
    .clk,
    .rst_n(center_rst_n),
    .scan_en,
    .lower_valid(half_valid[0]),
    .lower_data(half_data[0]),
    .lower_ready(half_ready[0]),
    .upper_valid(half_valid[1]),
    .upper_data(half_data[1]),
    .upper_ready(half_ready[1]),
    .out_valid(root_valid),
    .out_data(root_data),
    .out_ready(root_ready)
  );

  // OUTPUT STAGE
  // A two-record FIFO like the nodes. out_ready reaches only the count and the read pointer.
  logic [1:0] count;
  logic       pop;
  logic       write_pointer;
  logic       read_pointer;

  assign root_ready = root_valid && count != 2'd2;
  assign out_valid = count != 2'd0;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!center_rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(root_ready) - 2'(pop);
      write_pointer <= write_pointer ^ root_ready;
      read_pointer <= read_pointer ^ pop;
    end
  end

  logic [1:0][207:0] entry;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic gated_clk;

    fac_clock_gate u_gate (
      .clk,
      .enable(root_ready && write_pointer == 1'(index)),
      .test_enable(scan_en),
      .gated_clk
    );

    logic [207:0] held;

    always_ff @(posedge gated_clk) begin
      held <= root_data;
    end

    assign entry[index] = held;
  end

  assign out_data = entry[read_pointer];

endmodule
