// Egress unit.
// Packets leave in the order of their context entries, each as header beats
// from the segmenter's header store, ciphertext beats from the cipher stage, the
// tag once GHASH has finished the entry, and the ICRC. A fetch stage picks the
// next beat and a send stage pushes it into the east skid buffer while folding
// it into the running ICRC. The running ICRC and the payload bytes sent live in
// the context entry, read through R3 and written through W0.
module tse_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Entries in flight
  input  logic [3:0]   entry_busy,
  output logic         free_valid,
  output logic [3:0]   free_sel,

  // Header store
  output logic         header_slot,
  output logic [9:0]   header_pick,
  input  logic [127:0] header_data,
  output logic         header_release,

  // Ciphertext from the cipher stage
  input  logic         ct_valid,
  output logic         ct_ready,
  input  logic [127:0] ct_data,
  input  logic [4:0]   ct_bytes,
  output logic         header_sent,

  // Tag
  input  logic         tag_valid,
  input  logic [127:0] tag_mask,
  output logic         tag_pop,
  input  logic         ghash_done_valid,
  input  logic [3:0]   ghash_done_sel,

  // Context file R3 and W0
  output logic [3:0]   r3_sel,
  input  logic [127:0] r3_ghash,
  input  logic [31:0]  r3_icrc,
  input  logic [6:0]   r3_aad_len,
  input  logic [12:0]  r3_pay_len,
  input  logic [12:0]  r3_sent,
  output logic         egress_we,
  output logic [3:0]   egress_sel,
  output logic [31:0]  egress_icrc,
  output logic [12:0]  egress_sent,

  // Egress stream
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [127:0] egr_tdata,
  output logic [15:0]  egr_tkeep,
  output logic         egr_tlast
);

  typedef enum logic [2:0] {
    EGR_IDLE,
    EGR_HEADER,
    EGR_PAYLOAD,
    EGR_TAG,
    EGR_ICRC
  } egr_phase_e;

  typedef enum logic [1:0] {
    BEAT_HEADER,
    BEAT_CIPHER,
    BEAT_TAG,
    BEAT_ICRC
  } beat_kind_e;

  // Variant fields set to ones for the ICRC, by header beat
  localparam logic [127:0] VARIANT_BEAT0 = {64'd0, 8'hFF, 24'd0, 32'hFFFFFF0F};
  localparam logic [127:0] VARIANT_BEAT2 = {16'hFFFF, 112'd0};
  localparam logic [127:0] VARIANT_BEAT3 = {88'd0, 8'hFF, 32'd0};

  logic [3:0]   entry_q;
  logic         slot_q;
  egr_phase_e   phase_q;
  logic [2:0]   index_q;
  logic [9:0]   pick_q;
  logic [3:0]   ghash_done_q;
  logic [31:0]  icrc_final_q;
  logic         header_sent_q;

  // Beat register
  logic         beat_valid_q;
  beat_kind_e   beat_kind_q;
  logic [127:0] beat_data_q;
  logic [15:0]  beat_keep_q;
  logic [2:0]   beat_words_q;
  logic [4:0]   beat_bytes_q;
  logic [2:0]   beat_variant_q;
  logic         beat_header_end_q;
  logic [3:0]   beat_sel_q;

  // East skid buffer
  logic         skid_in_ready;
  logic         skid_out_valid;
  logic [127:0] skid_out_data;
  logic [15:0]  skid_out_keep;
  logic         skid_out_last;
  logic         skid_out_header_end;

  logic send;
  logic fetch_free;

  assign send = beat_valid_q && skid_in_ready;
  assign fetch_free = !beat_valid_q || send;

  // Fetch decisions
  logic [2:0] header_final_index;
  logic       entry_ready;
  logic       tag_ready;
  logic       payload_done;
  logic       fetch_header;
  logic       fetch_cipher;
  logic       fetch_tag;
  logic       fetch_icrc;
  logic       header_end;

  assign header_final_index = (r3_aad_len == 7'd76) ? 3'd4 : 3'd3;
  assign entry_ready = |(entry_busy & entry_q);
  assign tag_ready = |(ghash_done_q & entry_q) && tag_valid;
  assign payload_done = !beat_valid_q && (r3_sent == r3_pay_len);

  assign fetch_header = fetch_free && (((phase_q == EGR_IDLE) && entry_ready) || (phase_q == EGR_HEADER));
  assign fetch_cipher = fetch_free && (phase_q == EGR_PAYLOAD) && ct_valid;
  assign fetch_tag = fetch_free && (phase_q == EGR_TAG) && tag_ready;
  assign fetch_icrc = fetch_free && (phase_q == EGR_ICRC);
  assign header_end = fetch_header && (index_q == header_final_index);

  assign ct_ready = fetch_free && (phase_q == EGR_PAYLOAD);
  assign tag_pop = fetch_tag;
  assign header_slot = slot_q;
  assign header_pick = pick_q;
  assign header_release = header_end;
  assign r3_sel = entry_q;

  // Packet phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= EGR_IDLE;
      entry_q <= 4'b0001;
      slot_q <= 1'b0;
      index_q <= 3'd0;
      pick_q <= 10'd1;
    end else begin
      case (phase_q)
        EGR_IDLE: begin
          if (fetch_header) begin
            phase_q <= EGR_HEADER;
          end
        end
        EGR_HEADER: begin
          if (header_end) begin
            phase_q <= EGR_PAYLOAD;
          end
        end
        EGR_PAYLOAD: begin
          if (payload_done && !ct_valid) begin
            phase_q <= EGR_TAG;
          end
        end
        EGR_TAG: begin
          if (fetch_tag) begin
            phase_q <= EGR_ICRC;
          end
        end
        default: begin
          if (fetch_icrc) begin
            phase_q <= EGR_IDLE;
            entry_q <= {entry_q[2:0], entry_q[3]};
          end
        end
      endcase
      if (fetch_header) begin
        index_q <= header_end ? 3'd0 : index_q + 3'd1;
        slot_q <= slot_q ^ header_end;
      end
      // One-hot copy of slot and index, bit 5 * slot + index, which selects
      // the header beat without a decoder.
      if (fetch_header && header_end) begin
        pick_q <= slot_q ? 10'd1 : 10'd32;
      end else if (fetch_header) begin
        pick_q <= pick_q << 1;
      end
    end
  end

  // Beat fetch
  logic [127:0] tag_beat;
  logic [2:0]   cipher_words;

  for (genvar i = 0; i < 16; i++) begin : g_tag_order
    assign tag_beat[8*i +: 8] = r3_ghash[127 - 8*i -: 8] ^ tag_mask[127 - 8*i -: 8];
  end

  assign cipher_words = 3'((ct_bytes + 5'd3) >> 2);

  always_ff @(posedge clk) begin
    if (fetch_free) begin
      beat_sel_q <= entry_q;
      beat_header_end_q <= header_end;
      beat_variant_q <= 3'b000;
      beat_bytes_q <= 5'd0;
      if (fetch_header) begin
        beat_data_q <= header_data;
        beat_keep_q <= header_end ? 16'h0FFF : 16'hFFFF;
        beat_words_q <= header_end ? 3'd3 : 3'd4;
        beat_variant_q <= {index_q == 3'd3, index_q == 3'd2, index_q == 3'd0};
      end else if (fetch_cipher) begin
        beat_data_q <= ct_data;
        beat_keep_q <= {{4{cipher_words > 3'd3}}, {4{cipher_words > 3'd2}},
                        {4{cipher_words > 3'd1}}, {4{cipher_words > 3'd0}}};
        beat_words_q <= cipher_words;
        beat_bytes_q <= ct_bytes;
      end else if (fetch_tag) begin
        beat_data_q <= tag_beat;
        beat_keep_q <= 16'hFFFF;
        beat_words_q <= 3'd4;
      end else if (fetch_icrc) begin
        beat_keep_q <= 16'h000F;
        beat_words_q <= 3'd0;
      end
    end
  end

  // The beat kind decodes egr_tlast, so it is reset to keep that output known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_kind_q <= BEAT_HEADER;
    end else if (fetch_free) begin
      if (fetch_header) begin
        beat_kind_q <= BEAT_HEADER;
      end else if (fetch_cipher) begin
        beat_kind_q <= BEAT_CIPHER;
      end else if (fetch_tag) begin
        beat_kind_q <= BEAT_TAG;
      end else if (fetch_icrc) begin
        beat_kind_q <= BEAT_ICRC;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (fetch_free) begin
      beat_valid_q <= fetch_header || fetch_cipher || fetch_tag || fetch_icrc;
    end
  end

  // Send and ICRC
  logic [127:0] crc_data;
  logic [31:0]  crc_next;
  logic         is_icrc;
  logic [127:0] send_data;

  assign crc_data = beat_data_q
                  | ({128{beat_variant_q[0]}} & VARIANT_BEAT0)
                  | ({128{beat_variant_q[1]}} & VARIANT_BEAT2)
                  | ({128{beat_variant_q[2]}} & VARIANT_BEAT3);

  tse_icrc u_icrc (
    .crc_in  (r3_icrc),
    .data    (crc_data),
    .words   (beat_words_q),
    .crc_out (crc_next)
  );

  assign is_icrc = (beat_kind_q == BEAT_ICRC);
  assign send_data = is_icrc ? {96'd0, ~icrc_final_q} : beat_data_q;

  assign egress_we = send && !is_icrc;
  assign egress_sel = beat_sel_q;
  assign egress_icrc = crc_next;
  assign egress_sent = r3_sent + {8'd0, beat_bytes_q};

  assign free_valid = send && is_icrc;
  assign free_sel = beat_sel_q;

  // The ICRC beat must not depend on R3, because the fetch stage has already
  // moved to the next entry when it is sent.
  always_ff @(posedge clk) begin
    if (send && beat_kind_q == BEAT_TAG) begin
      icrc_final_q <= crc_next;
    end
  end

  // GHASH completion per entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ghash_done_q <= 4'b0000;
    end else begin
      ghash_done_q <= (ghash_done_q & ~({4{free_valid}} & free_sel))
                    | ({4{ghash_done_valid}} & ghash_done_sel);
    end
  end

  // East skid buffer
  tse_skid #(
    .WIDTH (146)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (send),
    .in_ready  (skid_in_ready),
    .in_data   ({beat_header_end_q, is_icrc, beat_keep_q, send_data}),
    .out_valid (skid_out_valid),
    .out_ready (egr_tready),
    .out_data  ({skid_out_header_end, skid_out_last, skid_out_keep, skid_out_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_sent_q <= 1'b0;
    end else begin
      header_sent_q <= skid_out_valid && egr_tready && skid_out_header_end;
    end
  end

  assign header_sent = header_sent_q;

  assign egr_tvalid = skid_out_valid && port_rst_n;
  assign egr_tdata = skid_out_data;
  assign egr_tkeep = skid_out_keep;
  assign egr_tlast = skid_out_last;

  // Entry rules
  single_completion: assert property (@(posedge clk) disable iff (!rst_n)
    !(ghash_done_valid && |(ghash_done_sel & ghash_done_q)));
  tag_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
    !(fetch_tag && !(|(entry_busy & entry_q))));

endmodule
