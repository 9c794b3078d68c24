// Epoch sweeper that walks the 512 entries after a tick.
module fac_sweep (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       tick_in,        // tick at the slice port, before the slot register
  input  logic       tick,           // tick in the slot register
  input  logic [3:0] tick_epoch,
  input  logic       issue,
  input  logic [2:0] queue_count,
  input  logic [2:0] in_flight,      // sweep operations not yet at the queue
  output logic       ready,
  output logic       index_sub,
  output logic [5:0] index_bucket,
  output logic [1:0] index_way,
  output logic [3:0] epoch,
  output logic       done
);

  logic       active;
  logic [8:0] index;
  logic [3:0] reserved_records;
  logic       last;

  // ISSUE
  // The queue must take every record already in the pipeline before this one.
  assign reserved_records = {1'b0, queue_count} + {1'b0, in_flight};
  assign ready = active && reserved_records < 4'd4;
  assign last = index == 9'd511;

  assign index_sub = index[8];
  assign index_bucket = index[7:2];
  assign index_way = index[1:0];

  // POSITION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      index <= '0;
      epoch <= '0;
    end else if (tick) begin
      active <= 1'b1;
      index <= '0;
      epoch <= tick_epoch;
    end else if (issue) begin
      active <= !last;
      index <= index + 9'd1;
    end
  end

  // DONE FLAG
  always_ff @(posedge clk) begin
    if (!reset_n)
      done <= 1'b1;
    else if (tick_in)
      done <= 1'b0;
    else if (issue && last)
      done <= 1'b1;
  end

endmodule
