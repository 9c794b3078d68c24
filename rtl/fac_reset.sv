// Reset release for the top and its registered copies towards the slices.
module fac_reset (
  input  logic clk,
  input  logic rst_n,         // pin, asserted at any time
  output logic sync_rst_n,    // north band logic
  output logic center_rst_n,  // beside the T3 broadcast register
  output logic west_rst_n,    // beside the west T4 register, slices 0 to 3
  output logic east_rst_n,    // beside the east T4 register, slices 4 to 7
  output logic ready          // release has reached every slice
);

  // SYNCHRONIZER
  fac_sync u_sync (
    .clk,
    .d(rst_n),
    .q(sync_rst_n)
  );

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    center_rst_n <= sync_rst_n;
    west_rst_n <= center_rst_n;
    east_rst_n <= center_rst_n;
  end

  // READY
  // The slices register their reset once more at their inputs, so they leave reset
  // at the edge that sets ready, and the first slot follows it.
  always_ff @(posedge clk) begin
    if (!sync_rst_n)
      ready <= 1'b0;
    else
      ready <= west_rst_n & east_rst_n;
  end

endmodule
