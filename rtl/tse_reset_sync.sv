// Reset synchronizer, asserted asynchronously and released after two edges
module tse_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_meta_q;
  logic reset_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_meta_q <= 1'b0;
      reset_q <= 1'b0;
    end else begin
      reset_meta_q <= 1'b1;
      reset_q <= reset_meta_q;
    end
  end

  // Test mode gives the scan controller direct control of the reset.
  assign rst_n_out = test_mode ? arst_n : reset_q;

endmodule
