// GHASH over the AAD blocks, the ciphertext blocks and the length block of
// each packet, one 32-bit digit of the multiplier per cycle. The running value
// lives in the packet's context entry, and each cycle reads the partial
// product through R2, shifts it by one digit, adds the digit times H and
// writes it back through W2 (Horner's rule from the highest-degree digit).
// A one-block fetch stage holds the next input block, so a block starts in
// the cycle after the previous one ends, also across packets.
module tse_ghash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [3:0]   desc_sel,
  input  logic [127:0] desc_hkey,

  input  logic         aad_valid,
  output logic         aad_ready,
  input  logic [127:0] aad_block,
  input  logic         aad_last,

  input  logic         ct_valid,
  output logic         ct_ready,
  input  logic [127:0] ct_block,

  output logic [3:0]   r2_sel,
  input  logic [127:0] r2_ghash,
  input  logic [6:0]   r2_aad_len,
  input  logic [12:0]  r2_pay_len,

  output logic         ghash_we,
  output logic [3:0]   ghash_sel,
  output logic [127:0] ghash_wdata,

  output logic         done_valid,
  output logic [3:0]   done_sel
);

  // Blocks are kept in the byte order of the standard, where bit 127 is the
  // coefficient of x^0. The multiplier works on reflected vectors, where bit
  // i is the coefficient of x^i.
  function automatic logic [127:0] reflect128(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 128; i++) begin
      result[i] = value[127-i];
    end
    return result;
  endfunction

  function automatic logic [31:0] reflect32(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = value[31-i];
    end
    return result;
  endfunction

  // Overflow above x^127 folded back with x^128 = x^7 + x^2 + x + 1
  function automatic logic [127:0] fold(input logic [31:0] overflow);
    logic [127:0] low;
    logic [127:0] high;
    low = {96'd0, overflow} ^ {95'd0, overflow, 1'b0};
    high = {94'd0, overflow, 2'b0} ^ {89'd0, overflow, 7'b0};
    return low ^ high;
  endfunction

  logic         gated_clk;
  logic         gate_enable;

  logic [3:0]   desc_sel_mem [4];
  logic [127:0] desc_hkey_mem [4];
  logic [1:0]   desc_wr_ptr_q;
  logic [1:0]   desc_rd_ptr_q;
  logic [2:0]   desc_count_q;
  logic         desc_push;
  logic         desc_pop;
  logic         desc_pending;
  logic [3:0]   head_sel;
  logic [127:0] head_hkey;

  logic [127:0] ct_mem [8];
  logic [2:0]   ct_wr_ptr_q;
  logic [2:0]   ct_rd_ptr_q;
  logic [3:0]   ct_count_q;
  logic         ct_push;
  logic         ct_pop;

  logic         fetch_ct_q;
  logic         fetch_first_q;
  logic [8:0]   ct_left_q;
  logic [8:0]   pay_blocks;
  logic         ct_all_fetched;
  logic         fetch_free;
  logic         fetch_aad;
  logic         fetch_ct;
  logic         fetch_len;
  logic         fetch_load;
  logic [127:0] length_block;

  logic [127:0] x_q;
  logic         x_valid_q;
  logic [3:0]   x_sel_q;
  logic         x_first_q;
  logic         x_last_q;
  logic         x_valid_next;
  logic [3:0]   x_sel_next;
  logic         next_opens;

  logic [3:0]   step_q;
  logic [7:0]   first_copy_q;
  logic         block_start;
  logic         block_end;
  logic         last_block_q;
  logic [3:0]   sel_q;
  logic [127:0] h_q;
  logic [95:0]  operand_q;
  logic [31:0]  y_top_q;

  logic [31:0]  digit;
  logic [127:0] h_poly;
  logic [127:0] h_power [32];
  logic [127:0] partial;
  logic [127:0] shifted;
  logic [127:0] product;
  logic [127:0] result;

  // Clock gate
  // The gate is held open in reset so that the synchronous reset reaches
  // every flop behind it.
  assign gate_enable = ~rst_n | desc_valid | aad_valid | ct_valid | (desc_count_q != 3'd0) | (ct_count_q != 4'd0) | x_valid_q | ~step_q[0];

  tse_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Descriptor FIFO
  assign desc_ready = ~desc_count_q[2];
  assign desc_push = desc_valid & desc_ready;
  assign desc_pending = (desc_count_q != 3'd0);
  assign head_sel = desc_sel_mem[desc_rd_ptr_q];
  assign head_hkey = desc_hkey_mem[desc_rd_ptr_q];

  // The entry under the write pointer follows the inputs while there is room,
  // so desc_valid only moves the pointers and stays off the 528 load enables.
  always_ff @(posedge gated_clk) begin
    if (desc_ready) begin
      desc_sel_mem[desc_wr_ptr_q] <= desc_sel;
      desc_hkey_mem[desc_wr_ptr_q] <= desc_hkey;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      desc_wr_ptr_q <= 2'd0;
      desc_rd_ptr_q <= 2'd0;
      desc_count_q <= 3'd0;
    end else begin
      if (desc_push) begin
        desc_wr_ptr_q <= desc_wr_ptr_q + 2'd1;
      end
      if (desc_pop) begin
        desc_rd_ptr_q <= desc_rd_ptr_q + 2'd1;
      end
      if (desc_push && !desc_pop) begin
        desc_count_q <= desc_count_q + 3'd1;
      end else if (desc_pop && !desc_push) begin
        desc_count_q <= desc_count_q - 3'd1;
      end
    end
  end

  // Ciphertext FIFO
  assign ct_ready = ~ct_count_q[3];
  assign ct_push = ct_valid & ct_ready;

  always_ff @(posedge gated_clk) begin
    if (ct_push) begin
      ct_mem[ct_wr_ptr_q] <= ct_block;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ct_wr_ptr_q <= 3'd0;
      ct_rd_ptr_q <= 3'd0;
      ct_count_q <= 4'd0;
    end else begin
      if (ct_push) begin
        ct_wr_ptr_q <= ct_wr_ptr_q + 3'd1;
      end
      if (ct_pop) begin
        ct_rd_ptr_q <= ct_rd_ptr_q + 3'd1;
      end
      if (ct_push && !ct_pop) begin
        ct_count_q <= ct_count_q + 4'd1;
      end else if (ct_pop && !ct_push) begin
        ct_count_q <= ct_count_q - 4'd1;
      end
    end
  end

  // Block fetch
  // R2 already points at the fetching packet when its last AAD block is
  // fetched, because a packet has at least four AAD blocks and the fetch runs
  // one block ahead. The ciphertext block count is loaded from R2 then.
  assign fetch_free = ~x_valid_q | step_q[0];
  assign pay_blocks = r2_pay_len[12:4] + {8'd0, (r2_pay_len[3:0] != 4'd0)};
  assign ct_all_fetched = (ct_left_q == 9'd0);
  assign aad_ready = fetch_free & desc_pending & ~fetch_ct_q;
  assign fetch_aad = aad_ready & aad_valid;
  assign fetch_len = fetch_free & fetch_ct_q & ct_all_fetched;
  assign fetch_ct = fetch_free & fetch_ct_q & ~ct_all_fetched & (ct_count_q != 4'd0);
  assign fetch_load = fetch_aad | fetch_ct | fetch_len;
  assign ct_pop = fetch_ct;
  assign desc_pop = fetch_len;
  assign length_block = {54'd0, r2_aad_len, 3'd0, 48'd0, r2_pay_len, 3'd0};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fetch_ct_q <= 1'b0;
      fetch_first_q <= 1'b1;
      ct_left_q <= 9'd0;
    end else if (fetch_aad) begin
      fetch_first_q <= 1'b0;
      fetch_ct_q <= aad_last;
      ct_left_q <= pay_blocks;
    end else if (fetch_ct) begin
      ct_left_q <= ct_left_q - 9'd1;
    end else if (fetch_len) begin
      fetch_ct_q <= 1'b0;
      fetch_first_q <= 1'b1;
    end
  end

  // The source of the next block is known from registers, so the 128-bit
  // mux selects do not wait for the fetch decision, which is the enable alone.
  logic [127:0] x_source;

  assign x_source = !fetch_ct_q ? aad_block : ct_all_fetched ? length_block : ct_mem[ct_rd_ptr_q];

  always_ff @(posedge gated_clk) begin
    if (fetch_load) begin
      x_q <= x_source;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      x_valid_q <= 1'b0;
      x_sel_q <= 4'd0;
      x_first_q <= 1'b0;
      x_last_q <= 1'b0;
    end else begin
      x_valid_q <= x_valid_next;
      if (fetch_load) begin
        x_sel_q <= head_sel;
        x_first_q <= fetch_aad & fetch_first_q;
        x_last_q <= fetch_len;
      end
    end
  end

  // Digit sequence
  // step_q is one-hot; bit 0 is the first digit of a block or idle.
  assign block_start = step_q[0] & x_valid_q;
  assign block_end = step_q[3];
  assign x_valid_next = fetch_load | (x_valid_q & ~block_start);
  assign x_sel_next = fetch_load ? head_sel : x_sel_q;

  // The block in x after this edge opens a packet. It is written without
  // fetch_load, which is slow through the ciphertext count, because a held
  // block is never fetched over.
  assign next_opens = (fetch_aad & fetch_first_q) | (x_valid_q & ~block_start & x_first_q);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step_q <= 4'b0001;
    end else if (block_start || !step_q[0]) begin
      step_q <= {step_q[2:0], step_q[3]};
    end
  end

  // Copies of step_q[0] for the 160 first-digit selects, 16 partial bits and
  // four digit bits each. Every copy is written as a toggle of itself, which
  // keeps synthesis from merging them into one flop.
  logic step_advance;

  assign step_advance = block_start || !step_q[0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      first_copy_q <= '1;
    end else begin
      first_copy_q <= first_copy_q ^ ({8{step_advance}} & (first_copy_q ^ {8{step_q[3]}}));
    end
  end

  // The entry select and H move to the next block's packet at the edge
  // before its first digit, so packets follow each other without a gap.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sel_q <= 4'd0;
    end else if ((block_end || (step_q[0] && !x_valid_q)) && x_valid_next) begin
      sel_q <= x_sel_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((block_end || (step_q[0] && !x_valid_q)) && next_opens) begin
      h_q <= head_hkey;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (block_start) begin
      last_block_q <= x_last_q;
    end
  end

  // Operand
  // The first digit uses a copy of the top digit of the last value written,
  // which is the entry's running value unless the block opens a packet, so
  // the read mux stays off the product path. The other three digits of
  // Y xor X are taken from R2 in the same cycle.
  always_ff @(posedge gated_clk) begin
    if (block_start) begin
      operand_q <= r2_ghash[127:32] ^ x_q[127:32];
    end else begin
      operand_q <= {32'd0, operand_q[95:32]};
    end
  end

  // The copy is zero when the next block opens a packet. It is cleared at the
  // end of the block if that block is already known, or else when it is
  // fetched, so that x_first_q stays off the first digit.
  logic y_top_clear;

  assign y_top_clear = next_opens;

  always_ff @(posedge gated_clk) begin
    if (block_end) begin
      y_top_q <= ghash_wdata[31:0] & {32{!y_top_clear}};
    end else if (fetch_load && y_top_clear) begin
      y_top_q <= 32'd0;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_digit
    assign digit[i] = first_copy_q[i / 4] ? (x_q[i] ^ y_top_q[i]) : operand_q[i];
  end

  // Powers of H
  assign h_poly = reflect128(h_q);

  always_comb begin
    logic [31:0] overflow;
    for (int k = 0; k < 32; k++) begin
      overflow = 32'(h_poly >> (128 - k));
      h_power[k] = (h_poly << k) ^ fold(overflow);
    end
  end

  // Digit step
  // The 32 partial products are summed as a balanced tree, because synthesis
  // keeps the depth of an XOR chain as it is written.
  always_comb begin
    logic [127:0] level [63];
    logic [31:0]  digit_poly;
    digit_poly = reflect32(digit);
    for (int k = 0; k < 32; k++) begin
      level[k] = h_power[k] & {128{digit_poly[k]}};
    end
    for (int i = 0; i < 31; i++) begin
      level[32+i] = level[2*i] ^ level[2*i+1];
    end
    product = level[62];
  end

  logic [127:0] running;

  for (genvar i = 0; i < 128; i++) begin : g_running
    assign running[i] = r2_ghash[i] & ~first_copy_q[i / 16];
  end

  assign partial = reflect128(running);
  assign shifted = (partial << 32) ^ fold(partial[127:96]);
  assign result = shifted ^ product;

  // Context file ports
  assign r2_sel = sel_q;
  assign ghash_sel = sel_q;
  assign ghash_we = block_start | ~step_q[0];
  assign ghash_wdata = reflect128(result);
  assign done_valid = block_end & last_block_q;
  assign done_sel = sel_q;

  // Digit schedule
  digit_every_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(block_start || step_q[1] || step_q[2]) || (ghash_we && !step_q[0]));

  held_block_starts_next: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(block_end && x_valid_q) || block_start);

  fetch_entry_matches_read: assert property (@(posedge clk) disable iff (!rst_n)
    !((fetch_aad && aad_last) || (fetch_ct_q && desc_pending)) || (sel_q == head_sel));

endmodule
