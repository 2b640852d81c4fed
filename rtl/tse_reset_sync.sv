// Reset synchronizer, asserted asynchronously and released after two edges
module tse_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out,
  output logic port_rst_n
);

  logic reset_meta_q;
  logic reset_q;
  logic port_reset_q;

  // port_reset_q masks only the handshake ports, away from the heavily loaded
  // core reset net. It follows reset_q, not the first stage, so that the
  // first stage feeds one flop and the ports open one cycle after the core.
  // The opposite polarity keeps synthesis from merging it into reset_q.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_meta_q <= 1'b0;
      reset_q <= 1'b0;
      port_reset_q <= 1'b1;
    end else begin
      reset_meta_q <= 1'b1;
      reset_q <= reset_meta_q;
      port_reset_q <= !reset_q;
    end
  end

  // Test mode gives the scan controller direct control of the reset.
  assign rst_n_out = test_mode ? arst_n : reset_q;
  assign port_rst_n = test_mode ? arst_n : !port_reset_q;

endmodule
