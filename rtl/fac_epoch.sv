// Epoch timer: slots since the last tick, the sweep-done wait and the epoch number.
module fac_epoch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot,         // T0 holds a slot
  input  logic [31:0] period,
  input  logic [7:0]  sweep_done,   // from the slices
  output logic        tick,         // T2
  output logic [3:0]  tick_epoch    // T2, the epoch that closes
);

  localparam logic [31:0] MIN_PERIOD = 32'd16;

  // SWEEP DONE
  // Sampled once here, so the last sweep operation of a slice must lie two slots ahead of a tick.
  logic [7:0] done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= '1;
    else
      done <= sweep_done;
  end

  // SLOTS SINCE THE LAST TICK
  // The count saturates so that a long stop still lets the next tick through.
  logic [31:0] since;
  logic        saturated;
  logic        decide;

  assign saturated = since == '1;
  assign decide = slot && period != '0 && since >= period && since >= MIN_PERIOD && done == '1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      since <= '0;
    else if (decide)
      since <= 32'd1;
    else if (slot)
      since <= since + 32'(!saturated);
  end

  // EPOCH NUMBER
  logic [3:0] epoch;
  logic       t1_tick;
  logic [3:0] t1_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      t1_tick <= 1'b0;
      tick <= 1'b0;
    end else begin
      epoch <= epoch + 4'(decide);
      t1_tick <= decide;
      tick <= t1_tick;
    end
  end

  always_ff @(posedge clk) begin
    t1_epoch <= epoch;
    tick_epoch <= t1_epoch;
  end

endmodule
