// Two-stage synchronizer for a level from outside the clock domain.
module fac_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;  // may go metastable, feeds only the second stage

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
