// Packet context file with four entries, three write ports and four read
// ports. Each field bank is written only by the ports that own it, and every
// read port is an AND-OR of the four entries under its one-hot select, so a
// write is seen on every port in the next cycle without a bypass. Allocation
// and egress share W0 and egress has priority, so a request waits a cycle
// whenever egress writes.
module tse_ctx_file (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [3:0]   alloc_sel,
  input  logic [127:0] alloc_counter,
  input  logic [31:0]  alloc_icrc,
  input  logic [6:0]   alloc_aad_len,
  input  logic [12:0]  alloc_pay_len,

  input  logic         egress_we,
  input  logic [3:0]   egress_sel,
  input  logic [31:0]  egress_icrc,
  input  logic [12:0]  egress_sent,

  input  logic         counter_we,
  input  logic [3:0]   counter_sel,
  input  logic [127:0] counter_wdata,

  input  logic         ghash_we,
  input  logic [3:0]   ghash_sel,
  input  logic [127:0] ghash_wdata,

  input  logic [3:0]   r0_sel,
  output logic [6:0]   r0_aad_len,
  output logic [12:0]  r0_pay_len,
  output logic [12:0]  r0_sent,

  input  logic [3:0]   r1_sel,
  output logic [127:0] r1_counter,

  input  logic [3:0]   r2_sel,
  output logic [127:0] r2_ghash,
  output logic [6:0]   r2_aad_len,
  output logic [12:0]  r2_pay_len,

  input  logic [3:0]   r3_sel,
  output logic [127:0] r3_ghash,
  output logic [31:0]  r3_icrc,
  output logic [6:0]   r3_aad_len,
  output logic [12:0]  r3_pay_len,
  output logic [12:0]  r3_sent
);

  logic [127:0] counter_q [4];
  logic [127:0] ghash_q [4];
  logic [31:0]  icrc_q [4];
  logic [6:0]   aad_len_q [4];
  logic [12:0]  pay_len_q [4];
  logic [12:0]  sent_q [4];

  assign alloc_ready = ~egress_we;

  // Field banks
  // An allocation writes its entry in every cycle of the request, accepted or
  // not, so that egress_we is not part of these enables. Egress never writes
  // the entry being allocated, which is not busy, and the data is held until
  // acceptance, so the repeated writes are harmless.
  // W1 takes only the low nine counter bits, the only ones that the keystream
  // ever changes, so that its late write enable reaches 36 flops instead of 512.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (counter_we && counter_sel[e]) begin
        counter_q[e][8:0] <= counter_wdata[8:0];
      end else if (alloc_valid && alloc_sel[e]) begin
        counter_q[e][8:0] <= alloc_counter[8:0];
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_valid && alloc_sel[e]) begin
        counter_q[e][127:9] <= alloc_counter[127:9];
      end
    end

    always_ff @(posedge clk) begin
      if (ghash_we && ghash_sel[e]) begin
        ghash_q[e] <= ghash_wdata;
      end else if (alloc_valid && alloc_sel[e]) begin
        ghash_q[e] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (egress_we && egress_sel[e]) begin
        icrc_q[e] <= egress_icrc;
        sent_q[e] <= egress_sent;
      end else if (alloc_valid && alloc_sel[e]) begin
        icrc_q[e] <= alloc_icrc;
        sent_q[e] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_valid && alloc_sel[e]) begin
        aad_len_q[e] <= alloc_aad_len;
        pay_len_q[e] <= alloc_pay_len;
      end
    end
  end

  // Read ports
  always_comb begin
    r0_aad_len = '0;
    r0_pay_len = '0;
    r0_sent = '0;
    r1_counter = '0;
    r2_ghash = '0;
    r2_aad_len = '0;
    r2_pay_len = '0;
    r3_ghash = '0;
    r3_icrc = '0;
    r3_aad_len = '0;
    r3_pay_len = '0;
    r3_sent = '0;
    for (int e = 0; e < 4; e++) begin
      r0_aad_len |= aad_len_q[e] & {7{r0_sel[e]}};
      r0_pay_len |= pay_len_q[e] & {13{r0_sel[e]}};
      r0_sent |= sent_q[e] & {13{r0_sel[e]}};
      r1_counter |= counter_q[e] & {128{r1_sel[e]}};
      r2_ghash |= ghash_q[e] & {128{r2_sel[e]}};
      r2_aad_len |= aad_len_q[e] & {7{r2_sel[e]}};
      r2_pay_len |= pay_len_q[e] & {13{r2_sel[e]}};
      r3_ghash |= ghash_q[e] & {128{r3_sel[e]}};
      r3_icrc |= icrc_q[e] & {32{r3_sel[e]}};
      r3_aad_len |= aad_len_q[e] & {7{r3_sel[e]}};
      r3_pay_len |= pay_len_q[e] & {13{r3_sel[e]}};
      r3_sent |= sent_q[e] & {13{r3_sel[e]}};
    end
  end

  // Select and write checks
  // Icarus must be run with -gsupported-assertions to skip these.
  alloc_sel_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    !alloc_valid || ((alloc_sel & (alloc_sel - 4'd1)) == 4'd0));
  egress_sel_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    !egress_we || ((egress_sel & (egress_sel - 4'd1)) == 4'd0));
  counter_sel_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    !counter_we || ((counter_sel & (counter_sel - 4'd1)) == 4'd0));
  ghash_sel_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    !ghash_we || ((ghash_sel & (ghash_sel - 4'd1)) == 4'd0));
  egress_write_clash: assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_valid && egress_we && ((alloc_sel & egress_sel) != 4'd0)));
  counter_upper_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !counter_we || (counter_wdata[127:9] == r1_counter[127:9] && counter_sel == r1_sel));
  counter_write_clash: assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_valid && counter_we && ((alloc_sel & counter_sel) != 4'd0)));
  ghash_write_clash: assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_valid && ghash_we && ((alloc_sel & ghash_sel) != 4'd0)));

endmodule
