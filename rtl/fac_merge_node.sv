// Round-robin 2:1 merge node with a two-record FIFO, adding one bit of the slice number.
module fac_merge_node #(
  parameter int WIDTH = 205   // child record, epoch in the top four bits
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             lower_valid,
  input  logic [WIDTH-1:0] lower_data,
  output logic             lower_ready,
  input  logic             upper_valid,
  input  logic [WIDTH-1:0] upper_data,
  output logic             upper_ready,
  output logic             out_valid,
  output logic [WIDTH:0]   out_data,
  input  logic             out_ready
);

  logic [1:0]     count;
  logic           last_upper;   // the upper child was taken last
  logic           take;
  logic           take_upper;
  logic           pop;
  logic [WIDTH:0] record;

  // ROUND ROBIN
  // The lower child comes first after reset, because last_upper resets to 1.
  assign take = count != 2'd2 && (lower_valid || upper_valid);
  assign take_upper = upper_valid && (!lower_valid || !last_upper);
  assign lower_ready = take && !take_upper;
  assign upper_ready = take && take_upper;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_upper <= 1'b1;
    else if (take)
      last_upper <= take_upper;
  end

  // SLICE BIT
  // The new bit goes just below the epoch, above the bits that the children added.
  always_comb begin
    if (take_upper)
      record = {upper_data[WIDTH-1 -: 4], 1'b1, upper_data[WIDTH-5:0]};
    else
      record = {lower_data[WIDTH-1 -: 4], 1'b0, lower_data[WIDTH-5:0]};
  end

  // POINTERS AND COUNT
  logic write_pointer;
  logic read_pointer;

  assign out_valid = count != 2'd0;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(take) - 2'(pop);
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // RECORDS
  // Records stay in their entry until they leave, so a parent reads through one select.
  logic [1:0][WIDTH:0] entry;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic gated_clk;

    fac_clock_gate u_gate (
      .clk,
      .enable(take && write_pointer == 1'(index)),
      .test_enable(scan_en),
      .gated_clk
    );

    logic [WIDTH:0] held;

    always_ff @(posedge gated_clk) begin
      held <= record;
    end

    assign entry[index] = held;
  end

  assign out_data = entry[read_pointer];

endmodule
