// Export queue of four records, the oldest held in the output register.
module fac_export (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [204:0] record,
  input  logic         ex_ready,
  output logic         ex_valid,
  output logic [204:0] ex_data,
  output logic [2:0]   count
);

  logic         pop;
  logic         direct;
  logic         refill;
  logic         output_load;
  logic         buffer_load;
  logic [2:0]   count_next;
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [204:0] buffer [3];
  logic [204:0] buffer_head;
  logic [2:0]   buffer_clk;
  logic         output_clk;

  // HANDSHAKE
  // A record goes straight to the output register when that is empty after this edge.
  assign pop = ex_valid && ex_ready;
  assign direct = push && (count == 3'd0 || (pop && count == 3'd1));
  assign refill = pop && count >= 3'd2;
  assign output_load = direct || refill;
  assign buffer_load = push && !direct;
  assign count_next = count + {2'b0, push} - {2'b0, pop};

  // COUNT AND POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      ex_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count_next;
      ex_valid <= count_next != 3'd0;
      if (refill)
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      if (buffer_load)
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
    end
  end

  // OUTPUT REGISTER
  fac_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_comb begin
    case (read_pointer)
      2'd0: buffer_head = buffer[0];
      2'd1: buffer_head = buffer[1];
      default: buffer_head = buffer[2];
    endcase
  end

  // The source depends on the count alone, so ex_ready reaches only the gate enable.
  always_ff @(posedge output_clk) begin
    ex_data <= count >= 3'd2 ? buffer_head : record;
  end

  // BUFFER
  for (genvar i = 0; i < 3; i++) begin : g_buffer
    fac_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_load && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(buffer_clk[i])
    );

    logic [204:0] record_q;

    always_ff @(posedge buffer_clk[i]) begin
      record_q <= record;
    end

    assign buffer[i] = record_q;
  end

endmodule
