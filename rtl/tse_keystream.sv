// Keystream scheduler with its round units and FIFOs.
// For each packet we issue J0 first, whose result is the tag mask, then the
// payload counter blocks, reading the counter through R1 and writing it back
// incremented through W1. Blocks go to the round units in turn from one issue
// register, so results return in issue order and land in the tag mask FIFO or
// the keystream FIFO, where space was reserved at issue. The next packet's
// descriptor waits in a second slot, so the counter select moves on in the
// cycle after the current packet's last block.
module tse_keystream
  import sopot_tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Packet descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_key,
  input  logic [3:0]   desc_sel,
  input  logic [8:0]   desc_blocks,

  // Counter field of the context file
  output logic [3:0]   r1_sel,
  input  logic [127:0] r1_counter,
  output logic         counter_we,
  output logic [3:0]   counter_sel,
  output logic [127:0] counter_wdata,

  // Keystream to the cipher
  output logic [3:0]   keystream_level,
  output logic [127:0] keystream_block,
  input  logic         keystream_pop,

  // Tag masks to egress
  output logic         tag_valid,
  output logic [127:0] tag_mask,
  input  logic         tag_pop
);

  localparam int UNITS = ROUND_UNITS;

  // Descriptor slots
  logic         head_valid_q;
  logic [3:0]   head_sel_q;
  logic [8:0]   head_left_q;
  logic         head_one_q;
  logic         head_first_q;
  logic         next_valid_q;
  logic [3:0]   next_sel_q;
  logic [8:0]   next_blocks_q;

  // Descriptor keys
  logic [255:0] key_bank_q [2];
  logic         key_write_q;
  logic         key_read_q;

  // Issue register
  logic             issue_valid_q;
  logic [127:0]     issue_state_q;
  logic [255:0]     issue_key_q;
  logic             issue_tag_q;
  logic [UNITS-1:0] issue_unit_q;
  logic [UNITS-1:0] turn_q;

  // Reservations
  logic [3:0] block_reserved_q;
  logic [2:0] tag_reserved_q;
  logic       block_space_q;
  logic       tag_space_q;

  // Round units
  logic [UNITS-1:0] start_valid;
  logic [UNITS-1:0] start_ready;
  logic [UNITS-1:0] done_valid;
  logic [127:0]     done_block [UNITS];
  logic [UNITS-1:0] unit_tag_q;
  logic [UNITS-1:0] unit_clk;

  logic issue_fire;
  logic issue_free;
  logic space;
  logic stage;
  logic head_done;
  logic head_load;
  logic push;

  logic [UNITS-1:0] unit_ready_q;

  assign issue_fire = issue_valid_q && |(issue_unit_q & unit_ready_q);
  assign issue_free = !issue_valid_q || issue_fire;
  assign space = head_first_q ? tag_space_q : block_space_q;
  assign stage = head_valid_q && issue_free && space;
  assign head_done = stage && head_one_q;
  assign head_load = !head_valid_q || head_done;

  assign desc_ready = !next_valid_q;
  assign push = desc_valid && desc_ready;

  // Descriptor slots
  logic [8:0] head_left_next;

  always_comb begin
    head_left_next = head_left_q;
    if (head_load) begin
      head_left_next = next_valid_q ? next_blocks_q : desc_blocks;
    end else if (stage) begin
      head_left_next = head_left_q - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    head_left_q <= head_left_next;
    head_one_q <= (head_left_next == 9'd1);
    if (head_load) begin
      head_sel_q <= next_valid_q ? next_sel_q : desc_sel;
    end
    if (push && !head_load) begin
      next_sel_q <= desc_sel;
      next_blocks_q <= desc_blocks;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_first_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid_q <= next_valid_q || push;
        head_first_q <= 1'b1;
      end else if (stage) begin
        head_first_q <= 1'b0;
      end
      if (head_load && next_valid_q) begin
        next_valid_q <= 1'b0;
      end else if (push && !head_load) begin
        next_valid_q <= 1'b1;
      end
    end
  end

  // Descriptor keys
  // The keys sit in a two-entry ring rather than in the head and next slots,
  // so that moving to the next packet does not reload 256 flops in the cycle
  // of the last issue. The free bank follows desc_key whenever a descriptor
  // could arrive, which keeps the 256 enables off the allocation path.
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      key_bank_q[key_write_q] <= desc_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_write_q <= 1'b0;
      key_read_q <= 1'b0;
    end else begin
      key_write_q <= key_write_q ^ push;
      key_read_q <= key_read_q ^ head_done;
    end
  end

  // Counter read and write-back
  // A packet uses at most 258 counter values (J0 and 257 payload blocks), so
  // only the low nine bits of the 32-bit block counter ever change and the
  // increment stays short.
  assign r1_sel = head_sel_q;
  assign counter_we = stage;
  assign counter_sel = head_sel_q;
  assign counter_wdata = {r1_counter[127:9], r1_counter[8:0] + 9'd1};

  // Issue register
  // The 384 data flops load whenever the register is free, whether or not a
  // block is staged, so that their enable skips the head and space checks.
  // The counter block is stored with the first round key already added, which
  // takes that XOR off the round units' first round.
  logic [255:0] head_key;

  assign head_key = key_bank_q[key_read_q];

  always_ff @(posedge clk) begin
    if (issue_free) begin
      issue_state_q <= r1_counter ^ head_key[255:128];
      issue_key_q <= head_key;
    end
  end

  always_ff @(posedge clk) begin
    if (stage) begin
      issue_tag_q <= head_first_q;
      issue_unit_q <= turn_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      turn_q <= UNITS'(1);
    end else begin
      if (stage) begin
        issue_valid_q <= 1'b1;
        turn_q <= (turn_q << 1) | (turn_q >> (UNITS - 1));
      end else if (issue_fire) begin
        issue_valid_q <= 1'b0;
      end
    end
  end

  // Reservations
  logic [3:0] block_reserved_next;
  logic [2:0] tag_reserved_next;

  assign block_reserved_next = block_reserved_q + {3'd0, stage && !head_first_q} - {3'd0, keystream_pop};
  assign tag_reserved_next = tag_reserved_q + {2'd0, stage && head_first_q} - {2'd0, tag_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_reserved_q <= 4'd0;
      tag_reserved_q <= 3'd0;
      block_space_q <= 1'b1;
      tag_space_q <= 1'b1;
    end else begin
      block_reserved_q <= block_reserved_next;
      tag_reserved_q <= tag_reserved_next;
      block_space_q <= (block_reserved_next != 4'd8);
      tag_space_q <= (tag_reserved_next != 3'd4);
    end
  end

  // Round units
  // Each unit's clock runs while it holds or is offered a block, in the cycle
  // of its result so that done_valid falls, and throughout reset.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic unit_enable;

    assign start_valid[unit] = issue_valid_q && issue_unit_q[unit];
    assign unit_enable = !rst_n || start_valid[unit] || !start_ready[unit] || done_valid[unit];

    tse_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (unit_enable),
      .scan_en   (scan_en),
      .gated_clk (unit_clk[unit])
    );

    tse_aes_round u_round (
      .clk         (unit_clk[unit]),
      .rst_n       (rst_n),
      .start_valid (start_valid[unit]),
      .start_ready (start_ready[unit]),
      .start_key   (issue_key_q),
      .start_state (issue_state_q),
      .done_valid  (done_valid[unit]),
      .done_block  (done_block[unit])
    );

    always_ff @(posedge clk) begin
      if (start_valid[unit] && unit_ready_q[unit]) begin
        unit_tag_q[unit] <= issue_tag_q;
      end
    end

    // Unit readiness
    // We keep our own copy of start_ready, counted from the fixed latency, so
    // that the issue decision does not wait on the unit's heavily loaded busy
    // flop. A unit that accepts at edge E is ready again after edge E+13.
    logic [3:0] unit_count_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_count_q <= 4'd0;
        unit_ready_q[unit] <= 1'b1;
      end else if (start_valid[unit] && unit_ready_q[unit]) begin
        unit_count_q <= 4'd13;
        unit_ready_q[unit] <= 1'b0;
      end else if (unit_count_q != 4'd0) begin
        unit_count_q <= unit_count_q - 4'd1;
        unit_ready_q[unit] <= (unit_count_q == 4'd1);
      end
    end
  end

  // Result steering
  // At most one unit finishes per cycle, because at most one block is
  // accepted per cycle and the latency is fixed.
  logic         result_valid;
  logic         result_tag;
  logic [127:0] result_block;

  always_comb begin
    result_block = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      result_block = result_block | ({128{done_valid[unit]}} & done_block[unit]);
    end
  end

  assign result_valid = |done_valid;
  assign result_tag = |(done_valid & unit_tag_q);

  // Keystream FIFO
  logic block_push;
  logic block_enable;
  logic block_clk;
  logic block_not_empty;
  logic block_not_full;

  assign block_push = result_valid && !result_tag;
  assign block_enable = !rst_n || block_push;

  tse_clock_gate u_block_clock_gate (
    .clk       (clk),
    .enable    (block_enable),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  tse_fifo #(
    .WIDTH (128),
    .DEPTH (8)
  ) u_block_fifo (
    .clk         (clk),
    .storage_clk (block_clk),
    .rst_n       (rst_n),
    .push        (block_push),
    .push_data   (result_block),
    .pop         (keystream_pop),
    .pop_data    (keystream_block),
    .level       (keystream_level),
    .not_empty   (block_not_empty),
    .not_full    (block_not_full)
  );

  // Tag mask FIFO
  logic tag_push;
  logic tag_enable;
  logic tag_clk;
  logic [2:0] tag_level;
  logic tag_not_full;

  assign tag_push = result_valid && result_tag;
  assign tag_enable = !rst_n || tag_push;

  tse_clock_gate u_tag_clock_gate (
    .clk       (clk),
    .enable    (tag_enable),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  tse_fifo #(
    .WIDTH (128),
    .DEPTH (4)
  ) u_tag_fifo (
    .clk         (clk),
    .storage_clk (tag_clk),
    .rst_n       (rst_n),
    .push        (tag_push),
    .push_data   (result_block),
    .pop         (tag_pop),
    .pop_data    (tag_mask),
    .level       (tag_level),
    .not_empty   (tag_valid),
    .not_full    (tag_not_full)
  );

  // Issue rules
  counter_range: assert property (@(posedge clk) disable iff (!rst_n)
    !stage || (r1_counter[31:9] == 23'd0 && r1_counter[8:0] != 9'h1FF));
  ready_copy: assert property (@(posedge clk) disable iff (!rst_n)
    unit_ready_q == start_ready);
  single_result: assert property (@(posedge clk) disable iff (!rst_n)
    (done_valid & (done_valid - UNITS'(1))) == '0);
  block_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !(block_push && !block_not_full));
  tag_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !(tag_push && !tag_not_full));
  block_underrun: assert property (@(posedge clk) disable iff (!rst_n)
    !(keystream_pop && !block_not_empty));
  block_reservation: assert property (@(posedge clk) disable iff (!rst_n)
    keystream_level <= block_reserved_q);
  tag_reservation: assert property (@(posedge clk) disable iff (!rst_n)
    tag_level <= tag_reserved_q);

endmodule
