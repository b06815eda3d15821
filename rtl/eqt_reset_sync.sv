// Reset synchronizer

module eqt_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release at the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Test mode bypass
  assign rst_n = test_mode ? arst_n : sync_q;

endmodule
