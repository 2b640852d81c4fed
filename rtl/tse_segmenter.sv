// Packet segmenter and header builder.
// We cut each message from intake into MTU packets and keep msg_ready low until
// its last packet is out, so the message fields stay put meanwhile. Each packet
// takes the next context entry, gets its headers written into one of two header
// slots, and hands registered descriptors to the keystream scheduler, GHASH and
// the cipher stage in the cycle after the context file accepts the entry.
// Egress and the AAD reader take the header beats in packet order, and a slot
// is written again once both have read it.
module tse_segmenter (
  input  logic         clk,
  input  logic         rst_n,

  // Message from intake
  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [511:0] msg_req,
  input  logic [255:0] msg_key,
  input  logic [127:0] msg_hkey,
  input  logic [63:0]  msg_esn,
  input  logic [31:0]  msg_salt,
  input  logic [23:0]  msg_dqp,
  input  logic [2:0]   msg_mtu_code,
  input  logic [24:0]  msg_packets,

  // Context allocation
  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic [3:0]   alloc_sel,
  output logic [127:0] alloc_counter,
  output logic [31:0]  alloc_icrc,
  output logic [6:0]   alloc_aad_len,
  output logic [12:0]  alloc_pay_len,

  // Entries in flight
  output logic [3:0]   entry_busy,
  input  logic         free_valid,
  input  logic [3:0]   free_sel,

  // Keystream descriptor
  output logic         keystream_desc_valid,
  input  logic         keystream_desc_ready,
  output logic [255:0] keystream_desc_key,
  output logic [3:0]   keystream_desc_sel,
  output logic [8:0]   keystream_desc_blocks,

  // GHASH descriptor and AAD
  output logic         ghash_desc_valid,
  input  logic         ghash_desc_ready,
  output logic [3:0]   ghash_desc_sel,
  output logic [127:0] ghash_desc_hkey,
  output logic         aad_valid,
  input  logic         aad_ready,
  output logic [127:0] aad_block,
  output logic         aad_last,

  // Cipher descriptor
  output logic         cipher_desc_valid,
  input  logic         cipher_desc_ready,
  output logic [3:0]   cipher_desc_sel,
  output logic [8:0]   cipher_desc_beats,
  output logic         cipher_desc_last,

  // Header read port of egress
  input  logic         header_slot,
  input  logic [9:0]   header_pick,
  output logic [127:0] header_data,
  input  logic         header_release
);

  // CRC-32 register after the all-ones start and eight 0xFF bytes
  localparam logic [31:0] ICRC_START = 32'hDEBB20E3;

  typedef enum logic [2:0] {
    SEG_IDLE,
    SEG_PLAN,
    SEG_SIZE,
    SEG_ALLOC,
    SEG_WRITE,
    SEG_NEXT,
    SEG_DONE
  } seg_state_e;

  seg_state_e  state_q;
  logic [63:0] esn_q;
  logic [31:0] remaining_q;
  logic [24:0] packets_left_q;
  logic [2:0]  esn_ones_q;
  logic [63:0] esn_next_q;
  logic [31:0] remaining_next_q;
  logic [24:0] packets_left_next_q;
  logic        first_q;

  logic [12:0] pay_len_q;
  logic        last_q;
  logic        reth_q;
  logic        solicited_q;
  logic [7:0]  opcode_q;
  logic [1:0]  pad_q;
  logic [15:0] ip_len_q;
  logic [8:0]  beats_q;

  logic [3:0]  alloc_ptr_q;
  logic [3:0]  busy_q;
  logic        alloc_valid_q;

  // Descriptors
  logic        desc_valid_q;
  logic [3:0]  desc_sel_q;
  logic [8:0]  desc_beats_q;
  logic [8:0]  desc_blocks_q;
  logic        desc_last_q;

  // Request fields
  logic         write_op;
  logic         solicit;
  logic [31:0]  msg_length;
  logic [63:0]  remote_va;
  logic [31:0]  remote_key;
  logic [15:0]  pkey;
  logic [15:0]  udp_src;
  logic [15:0]  udp_dst;
  logic [7:0]   traffic_class;
  logic [19:0]  flow_label;
  logic [7:0]   hop_limit;
  logic [127:0] ip_src;
  logic [127:0] ip_dst;

  assign write_op = msg_req[8];
  assign solicit = msg_req[9];
  assign msg_length = msg_req[47:16];
  assign remote_va = msg_req[111:48];
  assign remote_key = msg_req[143:112];
  assign pkey = msg_req[159:144];
  assign udp_src = msg_req[175:160];
  assign udp_dst = msg_req[191:176];
  assign traffic_class = msg_req[199:192];
  assign flow_label = msg_req[219:200];
  assign hop_limit = msg_req[231:224];
  assign ip_src = msg_req[359:232];
  assign ip_dst = msg_req[487:360];

  // Path MTU
  logic [12:0] mtu_bytes;

  always_comb begin
    case (msg_mtu_code)
      3'd2: mtu_bytes = 13'd512;
      3'd3: mtu_bytes = 13'd1024;
      3'd4: mtu_bytes = 13'd2048;
      3'd5: mtu_bytes = 13'd4096;
      default: mtu_bytes = 13'd256;
    endcase
  end

  // Packet plan
  // Every packet but the last is exactly one MTU, because intake counted the
  // packets as ceil(L / MTU).
  logic        plan_last;
  logic        plan_reth;
  logic [12:0] plan_pay_len;
  logic [7:0]  plan_opcode;

  assign plan_last = (packets_left_q == 25'd1);
  assign plan_reth = write_op && first_q;
  assign plan_pay_len = plan_last ? remaining_q[12:0] : mtu_bytes;

  always_comb begin
    case ({write_op, first_q, plan_last})
      3'b011: plan_opcode = 8'h04;
      3'b010: plan_opcode = 8'h00;
      3'b000: plan_opcode = 8'h01;
      3'b001: plan_opcode = 8'h02;
      3'b111: plan_opcode = 8'h0A;
      3'b110: plan_opcode = 8'h06;
      3'b100: plan_opcode = 8'h07;
      default: plan_opcode = 8'h08;
    endcase
  end

  // Lengths
  logic [1:0]  size_pad;
  logic [15:0] size_ip_len;
  logic [8:0]  size_beats;

  assign size_pad = {pay_len_q[1] ^ pay_len_q[0], pay_len_q[0]};
  assign size_ip_len = 16'd40 + {11'd0, reth_q, 4'd0} + {3'd0, pay_len_q} + {14'd0, size_pad};
  assign size_beats = pay_len_q[12:4] + {8'd0, |pay_len_q[3:0]};

  // Allocation
  // The entry and the descriptor space are checked in ALLOC, and the request
  // is held to the context file from a flop in WRITE. Only the consumers push
  // descriptors, so the space found in ALLOC is still there when they arrive.
  logic       write_slot_q;
  logic [1:0] egress_pending_q;
  logic [1:0] aad_pending_q;
  logic       entry_free;
  logic       slot_free;
  logic       alloc_start;
  logic       alloc_fire;

  assign entry_free = !(|(busy_q & alloc_ptr_q));
  assign slot_free = !egress_pending_q[write_slot_q] && !aad_pending_q[write_slot_q];

  assign alloc_start = (state_q == SEG_ALLOC) && entry_free && slot_free
                    && keystream_desc_ready && ghash_desc_ready && cipher_desc_ready;
  assign alloc_fire = alloc_valid_q && alloc_ready;

  assign alloc_valid = alloc_valid_q;
  assign alloc_sel = alloc_ptr_q;
  assign alloc_counter = {msg_salt, esn_q, 32'd1};
  assign alloc_icrc = ICRC_START;
  assign alloc_aad_len = reth_q ? 7'd76 : 7'd60;
  assign alloc_pay_len = pay_len_q;

  // Descriptors
  // The descriptor fields are taken in every WRITE cycle and the valid in the
  // cycle after acceptance. The key and hash subkey come straight from the
  // message, which holds them until msg_ready.
  always_ff @(posedge clk) begin
    if (state_q == SEG_WRITE) begin
      desc_sel_q <= alloc_ptr_q;
      desc_beats_q <= beats_q;
      desc_blocks_q <= beats_q + 9'd1;
      desc_last_q <= last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= alloc_fire;
    end
  end

  assign keystream_desc_valid = desc_valid_q;
  assign keystream_desc_key = msg_key;
  assign keystream_desc_sel = desc_sel_q;
  assign keystream_desc_blocks = desc_blocks_q;

  assign ghash_desc_valid = desc_valid_q;
  assign ghash_desc_sel = desc_sel_q;
  assign ghash_desc_hkey = msg_hkey;

  assign cipher_desc_valid = desc_valid_q;
  assign cipher_desc_sel = desc_sel_q;
  assign cipher_desc_beats = desc_beats_q;
  assign cipher_desc_last = desc_last_q;

  assign msg_ready = (state_q == SEG_DONE);

  // Packet sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SEG_IDLE;
      alloc_valid_q <= 1'b0;
    end else begin
      case (state_q)
        SEG_IDLE: begin
          if (msg_valid) begin
            state_q <= SEG_PLAN;
          end
        end
        SEG_PLAN: begin
          state_q <= SEG_SIZE;
        end
        SEG_SIZE: begin
          state_q <= SEG_ALLOC;
        end
        SEG_ALLOC: begin
          if (alloc_start) begin
            state_q <= SEG_WRITE;
            alloc_valid_q <= 1'b1;
          end
        end
        SEG_WRITE: begin
          if (alloc_fire && last_q) begin
            state_q <= SEG_DONE;
            alloc_valid_q <= 1'b0;
          end else if (alloc_fire) begin
            state_q <= SEG_NEXT;
            alloc_valid_q <= 1'b0;
          end
        end
        SEG_NEXT: begin
          state_q <= SEG_PLAN;
        end
        default: begin
          state_q <= SEG_IDLE;
        end
      endcase
    end
  end

  // Next packet's counts
  // We prepare the next packet's counts in PLAN and SIZE and load them in NEXT,
  // because a 64-bit increment in one cycle came out of synthesis as a carry
  // chain of about 1.3 ns. The ESN carry is cut at 16-bit boundaries with flags
  // registered a cycle earlier.
  logic [63:0] esn_increment;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_esn_chunk
    logic carry_in;

    if (chunk == 0) begin : g_first
      assign carry_in = 1'b1;
    end else begin : g_upper
      assign carry_in = &esn_ones_q[chunk-1:0];
    end

    assign esn_increment[16*chunk +: 16] = esn_q[16*chunk +: 16] + {15'd0, carry_in};
  end

  always_ff @(posedge clk) begin
    if (state_q == SEG_PLAN) begin
      for (int chunk = 0; chunk < 3; chunk++) begin
        esn_ones_q[chunk] <= &esn_q[16*chunk +: 16];
      end
    end
    if (state_q == SEG_SIZE) begin
      esn_next_q <= esn_increment;
      remaining_next_q <= remaining_q - {19'd0, mtu_bytes};
      packets_left_next_q <= packets_left_q - 25'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SEG_IDLE) begin
      esn_q <= msg_esn;
      remaining_q <= msg_length;
      packets_left_q <= msg_packets;
      first_q <= 1'b1;
    end else if (state_q == SEG_NEXT) begin
      esn_q <= esn_next_q;
      remaining_q <= remaining_next_q;
      packets_left_q <= packets_left_next_q;
      first_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SEG_PLAN) begin
      pay_len_q <= plan_pay_len;
      last_q <= plan_last;
      reth_q <= plan_reth;
      solicited_q <= !write_op && plan_last && solicit;
      opcode_q <= plan_opcode;
    end
    if (state_q == SEG_SIZE) begin
      pad_q <= size_pad;
      ip_len_q <= size_ip_len;
      beats_q <= size_beats;
    end
  end

  // Entry ring
  // Entries are taken in turn and egress frees them in the same order. The
  // ring and the slot bits move with the registered acceptance (desc_valid_q),
  // a cycle after the context file took the entry, which keeps the cross-unit
  // alloc_ready on the state flops alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr_q <= 4'b0001;
      busy_q <= 4'b0000;
    end else begin
      if (desc_valid_q) begin
        alloc_ptr_q <= {alloc_ptr_q[2:0], alloc_ptr_q[3]};
      end
      busy_q <= (busy_q & ~({4{free_valid}} & free_sel)) | ({4{desc_valid_q}} & alloc_ptr_q);
    end
  end

  assign entry_busy = busy_q;

  // Header bytes as sent
  logic [7:0]   header_byte [80];
  logic [639:0] header_beats;

  assign header_byte[0] = {4'h6, traffic_class[7:4]};
  assign header_byte[1] = {traffic_class[3:0], flow_label[19:16]};
  assign header_byte[2] = flow_label[15:8];
  assign header_byte[3] = flow_label[7:0];
  assign header_byte[4] = ip_len_q[15:8];
  assign header_byte[5] = ip_len_q[7:0];
  assign header_byte[6] = 8'd17;
  assign header_byte[7] = hop_limit;

  for (genvar i = 0; i < 16; i++) begin : g_address
    assign header_byte[8 + i] = ip_src[127 - 8*i -: 8];
    assign header_byte[24 + i] = ip_dst[127 - 8*i -: 8];
  end

  assign header_byte[40] = udp_src[15:8];
  assign header_byte[41] = udp_src[7:0];
  assign header_byte[42] = udp_dst[15:8];
  assign header_byte[43] = udp_dst[7:0];
  assign header_byte[44] = ip_len_q[15:8];
  assign header_byte[45] = ip_len_q[7:0];
  assign header_byte[46] = 8'h00;
  assign header_byte[47] = 8'h00;

  assign header_byte[48] = opcode_q;
  assign header_byte[49] = {solicited_q, 1'b0, pad_q, 4'h0};
  assign header_byte[50] = pkey[15:8];
  assign header_byte[51] = pkey[7:0];
  assign header_byte[52] = 8'h00;
  assign header_byte[53] = msg_dqp[23:16];
  assign header_byte[54] = msg_dqp[15:8];
  assign header_byte[55] = msg_dqp[7:0];
  assign header_byte[56] = {last_q, 7'd0};
  assign header_byte[57] = esn_q[23:16];
  assign header_byte[58] = esn_q[15:8];
  assign header_byte[59] = esn_q[7:0];

  // RETH, and zero in the null bytes of the last header beat
  for (genvar i = 0; i < 8; i++) begin : g_reth_va
    assign header_byte[60 + i] = reth_q ? remote_va[63 - 8*i -: 8] : 8'h00;
  end

  for (genvar i = 0; i < 4; i++) begin : g_reth_tail
    assign header_byte[68 + i] = remote_key[31 - 8*i -: 8];
    assign header_byte[72 + i] = msg_length[31 - 8*i -: 8];
    assign header_byte[76 + i] = 8'h00;
  end

  for (genvar i = 0; i < 80; i++) begin : g_beats
    assign header_beats[8*i +: 8] = header_byte[i];
  end

  // Header slots
  // A slot that no reader owns follows header_beats in every cycle, so its 640
  // enables come from its two pending flops alone. The fields behind the
  // header change only in PLAN, SIZE and at the end of NEXT, and the pending
  // bits are set at the end of the cycle after acceptance (NEXT or DONE), so
  // the last value taken is the allocated packet's header.
  logic [639:0] slot_q [2];
  logic [1:0]   slot_reth_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!egress_pending_q[slot] && !aad_pending_q[slot]) begin
        slot_q[slot] <= header_beats;
        slot_reth_q[slot] <= reth_q;
      end
    end
  end

  // Egress read port
  // header_pick is one-hot, bit 5 * slot + beat.
  always_comb begin
    header_data = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int beat = 0; beat < 5; beat++) begin
        header_data |= slot_q[slot][128*beat +: 128] & {128{header_pick[5*slot + beat]}};
      end
    end
  end

  // AAD reader
  // GHASH takes the header beats with the variant fields (traffic class, flow
  // label, hop limit, UDP checksum, resv8a) set to ones.
  logic         aad_slot_q;
  logic [2:0]   aad_index_q;
  logic         aad_valid_q;
  logic [127:0] aad_block_q;
  logic         aad_last_q;

  logic [639:0] aad_slot_data;
  logic [127:0] aad_beat;
  logic [127:0] aad_masked;
  logic         aad_final;
  logic         aad_load;

  assign aad_slot_data = slot_q[aad_slot_q];

  assign aad_beat = (aad_index_q == 3'd1) ? aad_slot_data[255:128]
                  : (aad_index_q == 3'd2) ? aad_slot_data[383:256] | {16'hFFFF, 112'd0}
                  : (aad_index_q == 3'd3) ? aad_slot_data[511:384] | {88'd0, 8'hFF, 32'd0}
                  : (aad_index_q == 3'd4) ? aad_slot_data[639:512]
                  : aad_slot_data[127:0] | {64'd0, 8'hFF, 24'd0, 32'hFFFFFF0F};

  for (genvar i = 0; i < 16; i++) begin : g_aad_order
    assign aad_masked[127 - 8*i -: 8] = aad_beat[8*i +: 8];
  end

  assign aad_final = slot_reth_q[aad_slot_q] ? (aad_index_q == 3'd4) : (aad_index_q == 3'd3);
  assign aad_load = aad_pending_q[aad_slot_q] && (!aad_valid_q || aad_ready);

  always_ff @(posedge clk) begin
    if (aad_load) begin
      aad_block_q <= aad_masked;
      aad_last_q <= aad_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aad_valid_q <= 1'b0;
      aad_slot_q <= 1'b0;
      aad_index_q <= 3'd0;
    end else begin
      if (aad_load) begin
        aad_valid_q <= 1'b1;
        aad_index_q <= aad_final ? 3'd0 : aad_index_q + 3'd1;
        aad_slot_q <= aad_slot_q ^ aad_final;
      end else if (aad_ready) begin
        aad_valid_q <= 1'b0;
      end
    end
  end

  assign aad_valid = aad_valid_q;
  assign aad_block = aad_block_q;
  assign aad_last = aad_last_q;

  // Slot ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
      egress_pending_q <= 2'b00;
      aad_pending_q <= 2'b00;
    end else begin
      write_slot_q <= write_slot_q ^ desc_valid_q;
      for (int slot = 0; slot < 2; slot++) begin
        if (desc_valid_q && write_slot_q == 1'(slot)) begin
          egress_pending_q[slot] <= 1'b1;
          aad_pending_q[slot] <= 1'b1;
        end
        if (header_release && header_slot == 1'(slot)) begin
          egress_pending_q[slot] <= 1'b0;
        end
        if (aad_load && aad_final && aad_slot_q == 1'(slot)) begin
          aad_pending_q[slot] <= 1'b0;
        end
      end
    end
  end

endmodule
