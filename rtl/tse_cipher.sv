// Cipher stage.
// Payload beats enter through one boundary register and are XORed with the head
// of the keystream FIFO into a ciphertext register that egress and GHASH both
// read. pay_tready is a flop that we set only when the admitted beat can be
// encrypted in the cycle it arrives, which keeps the egress latency bound. The
// request length decides where a message ends, so an early pay_tlast makes us
// zero-fill the rest of the message and a missing one makes us drop beats up to
// the next pay_tlast.
module tse_cipher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Payload stream
  input  logic         pay_tvalid,
  output logic         pay_tready,
  input  logic [127:0] pay_tdata,
  input  logic         pay_tlast,

  // Packet descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [3:0]   desc_sel,
  input  logic [8:0]   desc_beats,
  input  logic         desc_last,

  // Byte counts of the context file
  output logic [3:0]   r0_sel,
  input  logic [12:0]  r0_pay_len,

  // Keystream FIFO
  input  logic [3:0]   keystream_level,
  input  logic [127:0] keystream_block,
  output logic         keystream_pop,

  // Header beats of the next packet have left egress
  input  logic         header_sent,

  // Ciphertext to egress
  output logic         ct_valid,
  input  logic         ct_ready,
  output logic [127:0] ct_data,
  output logic [4:0]   ct_bytes,

  // Ciphertext to GHASH
  output logic         ghash_ct_valid,
  input  logic         ghash_ct_ready,
  output logic [127:0] ghash_ct_block,

  // Error events
  output logic         error_early_tlast,
  output logic         error_late_tlast
);

  // Boundary register
  logic         ready_q;
  logic         pay_valid_q;
  logic [127:0] pay_data_q;
  logic         pay_last_q;

  // Current packet
  logic         packet_valid_q;
  logic [3:0]   packet_sel_q;
  logic [8:0]   beats_left_q;
  logic         message_last_q;
  logic         header_ok_q;
  logic [2:0]   credits_q;
  logic         fill_q;
  logic         drop_q;

  // Ciphertext register
  logic         egress_valid_q;
  logic         ghash_valid_q;
  logic [127:0] ct_q;
  logic [4:0]   ct_bytes_q;
  logic         early_q;
  logic         late_q;

  // Descriptor FIFO
  logic       desc_not_empty;
  logic [3:0] head_sel;
  logic [8:0] head_beats;
  logic       head_last;
  logic       load;

  tse_fifo #(
    .WIDTH (14),
    .DEPTH (4)
  ) u_desc_fifo (
    .clk         (clk),
    .storage_clk (clk),
    .rst_n       (rst_n),
    .push        (desc_valid && desc_ready),
    .push_data   ({desc_sel, desc_beats, desc_last}),
    .pop         (load),
    .pop_data    ({head_sel, head_beats, head_last}),
    .level       (),
    .not_empty   (desc_not_empty),
    .not_full    (desc_ready)
  );

  // Beat decisions
  logic accept;
  logic keystream_valid;
  logic out_free;
  logic active;
  logic final_beat;
  logic message_end;
  logic take_beat;
  logic take_fill;
  logic encrypt;
  logic discard;
  logic early;
  logic late;
  logic retire;
  logic use_credit;

  assign accept = pay_tvalid && pay_tready;
  assign keystream_valid = (keystream_level != 4'd0);
  assign out_free = !egress_valid_q && !ghash_valid_q;
  assign active = packet_valid_q && header_ok_q && (beats_left_q != 9'd0);
  assign final_beat = (beats_left_q == 9'd1);
  assign message_end = final_beat && message_last_q;

  assign take_beat = active && !fill_q && !drop_q && pay_valid_q && keystream_valid && out_free;
  assign take_fill = active && fill_q && keystream_valid && out_free;
  assign encrypt = take_beat || take_fill;
  assign discard = drop_q && pay_valid_q;
  assign early = take_beat && pay_last_q && !message_end;
  assign late = take_beat && !pay_last_q && message_end;

  assign retire = packet_valid_q && header_ok_q && (beats_left_q == 9'd0);
  assign load = (!packet_valid_q || retire) && desc_not_empty;
  assign use_credit = packet_valid_q && !header_ok_q && ((credits_q != 3'd0) || header_sent);

  // Next state
  logic       fill_next;
  logic       drop_next;
  logic       packet_valid_next;
  logic       header_ok_next;
  logic [8:0] beats_left_next;
  logic       egress_valid_next;
  logic       ghash_valid_next;

  assign fill_next = early || (fill_q && !(take_fill && message_end));
  assign drop_next = late || (drop_q && !(discard && pay_last_q));
  assign packet_valid_next = load || (packet_valid_q && !retire);
  assign header_ok_next = !load && (header_ok_q || use_credit);
  assign beats_left_next = load ? head_beats : beats_left_q - {8'd0, encrypt};
  assign egress_valid_next = encrypt || (egress_valid_q && !ct_ready);
  assign ghash_valid_next = encrypt || (ghash_valid_q && !ghash_ct_ready);

  // Payload admission
  // A set ready is counted as a beat already taken, so at most one beat is
  // ever in the boundary register and its tlast is seen before the next is
  // admitted. Nothing else pops the keystream or fills the ciphertext register
  // while we wait for the admitted beat.
  logic buffer_next;
  logic allow_beat;
  logic allow_drop;

  assign buffer_next = (pay_valid_q && !(take_beat || discard)) || ready_q;
  assign allow_beat = !buffer_next && packet_valid_next && header_ok_next
                   && (beats_left_next != 9'd0) && !fill_next && !drop_next
                   && (keystream_level > {3'd0, encrypt})
                   && !egress_valid_next && !ghash_valid_next;
  assign allow_drop = drop_next && !buffer_next;

  // The boundary register is empty whenever ready_q is set, so it follows the
  // port in those cycles and pay_tvalid stays out of its 129 load enables.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      pay_data_q <= pay_tdata;
      pay_last_q <= pay_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pay_valid_q <= 1'b0;
    end else begin
      ready_q <= allow_beat || allow_drop;
      pay_valid_q <= accept || (pay_valid_q && !(take_beat || discard));
    end
  end

  assign pay_tready = ready_q && port_rst_n;

  // Packet state
  always_ff @(posedge clk) begin
    if (load) begin
      packet_sel_q <= head_sel;
      message_last_q <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid_q <= 1'b0;
      header_ok_q <= 1'b0;
      beats_left_q <= 9'd0;
      credits_q <= 3'd0;
      fill_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      packet_valid_q <= packet_valid_next;
      header_ok_q <= header_ok_next;
      beats_left_q <= beats_left_next;
      credits_q <= credits_q + {2'd0, header_sent} - {2'd0, use_credit};
      fill_q <= fill_next;
      drop_q <= drop_next;
    end
  end

  assign r0_sel = packet_sel_q;

  // Encryption
  // Bytes past the packet's payload leave as zeros, so the pad needs no
  // further work in egress.
  logic [127:0] keystream_le;
  logic [127:0] plain;
  logic [3:0]   tail_bytes;
  logic [4:0]   beat_bytes;
  logic [127:0] byte_mask;

  for (genvar i = 0; i < 16; i++) begin : g_byte
    assign keystream_le[8*i +: 8] = keystream_block[127 - 8*i -: 8];
    assign byte_mask[8*i +: 8] = {8{5'(i) < beat_bytes}};
    assign ghash_ct_block[127 - 8*i -: 8] = ct_q[8*i +: 8];
  end

  assign plain = fill_q ? 128'd0 : pay_data_q;
  assign tail_bytes = r0_pay_len[3:0];
  assign beat_bytes = (final_beat && tail_bytes != 4'd0) ? {1'b0, tail_bytes} : 5'd16;

  // The ciphertext register follows its input whenever both readers have
  // taken the last beat, so that encrypt stays out of its 133 load enables.
  always_ff @(posedge clk) begin
    if (out_free) begin
      ct_q <= (plain ^ keystream_le) & byte_mask;
      ct_bytes_q <= beat_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid_q <= 1'b0;
      ghash_valid_q <= 1'b0;
      early_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      egress_valid_q <= egress_valid_next;
      ghash_valid_q <= ghash_valid_next;
      early_q <= early;
      late_q <= late;
    end
  end

  assign keystream_pop = encrypt;

  assign ct_valid = egress_valid_q;
  assign ct_data = ct_q;
  assign ct_bytes = ct_bytes_q;
  assign ghash_ct_valid = ghash_valid_q;

  assign error_early_tlast = early_q;
  assign error_late_tlast = late_q;

  // Admission rules
  single_beat: assert property (@(posedge clk) disable iff (!rst_n)
    !(ready_q && pay_valid_q));
  beat_count: assert property (@(posedge clk) disable iff (!rst_n)
    !(packet_valid_q && !header_ok_q)
    || beats_left_q == r0_pay_len[12:4] + {8'd0, |r0_pay_len[3:0]});

endmodule
