// Sopot-TSE top level
module sopot_tse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Work requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_data,

  // Payload stream
  input  logic         pay_tvalid,
  output logic         pay_tready,
  input  logic [127:0] pay_tdata,
  input  logic [15:0]  pay_tkeep,
  input  logic         pay_tlast,

  // Egress stream
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [127:0] egr_tdata,
  output logic [15:0]  egr_tkeep,
  output logic         egr_tlast,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_rst_n;
  logic port_rst_n;
  logic apb_rst_n;

  tse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  tse_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode  (test_mode),
    .rst_n_out  (apb_rst_n),
    .port_rst_n ()
  );

  // The chains are stitched by the flow, which replaces this tie.
  assign scan_out = 8'h00;

  // APB registers and command crossing
  logic         cmd_req;
  logic         cmd_commit;
  logic         cmd_clear;
  logic         cmd_ack;
  logic [7:0]   stage_row_qp;
  logic [4:0]   stage_row_mask;
  logic [255:0] stage_key;
  logic [127:0] stage_hkey;
  logic [63:0]  stage_esn;
  logic [31:0]  stage_salt;
  logic [23:0]  stage_dest_qp;
  logic [2:0]   stage_mtu_code;
  logic [2:0]   error_flags;

  tse_apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cmd_req        (cmd_req),
    .cmd_commit     (cmd_commit),
    .cmd_clear      (cmd_clear),
    .stage_row_qp   (stage_row_qp),
    .stage_row_mask (stage_row_mask),
    .stage_key      (stage_key),
    .stage_hkey     (stage_hkey),
    .stage_esn      (stage_esn),
    .stage_salt     (stage_salt),
    .stage_dest_qp  (stage_dest_qp),
    .stage_mtu_code (stage_mtu_code),
    .cmd_ack        (cmd_ack),
    .error_flags    (error_flags),
    .core_rst_n     (core_rst_n)
  );

  // Queue-pair tables
  logic         lookup_valid;
  logic         lookup_ready;
  logic [7:0]   lookup_qp;
  logic         lookup_rdata_valid;
  logic [255:0] lookup_key;
  logic [127:0] lookup_hkey;
  logic [63:0]  lookup_esn;
  logic [31:0]  lookup_salt;
  logic [23:0]  lookup_dest_qp;
  logic [2:0]   lookup_mtu_code;
  logic         writeback_valid;
  logic [63:0]  writeback_esn;
  logic         error_early_tlast;
  logic         error_late_tlast;
  logic         error_mtu;

  tse_qp_tables u_qp_tables (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cmd_req            (cmd_req),
    .cmd_commit         (cmd_commit),
    .cmd_clear          (cmd_clear),
    .cmd_ack            (cmd_ack),
    .stage_row_qp       (stage_row_qp),
    .stage_row_mask     (stage_row_mask),
    .stage_key          (stage_key),
    .stage_hkey         (stage_hkey),
    .stage_esn          (stage_esn),
    .stage_salt         (stage_salt),
    .stage_dest_qp      (stage_dest_qp),
    .stage_mtu_code     (stage_mtu_code),
    .error_early_tlast  (error_early_tlast),
    .error_late_tlast   (error_late_tlast),
    .error_mtu          (error_mtu),
    .error_flags        (error_flags),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_qp          (lookup_qp),
    .lookup_rdata_valid (lookup_rdata_valid),
    .lookup_key         (lookup_key),
    .lookup_hkey        (lookup_hkey),
    .lookup_esn         (lookup_esn),
    .lookup_salt        (lookup_salt),
    .lookup_dest_qp     (lookup_dest_qp),
    .lookup_mtu_code    (lookup_mtu_code),
    .writeback_valid    (writeback_valid),
    .writeback_esn      (writeback_esn)
  );

  // Request intake
  logic         msg_valid;
  logic         msg_ready;
  logic [511:0] msg_req;
  logic [255:0] msg_key;
  logic [127:0] msg_hkey;
  logic [63:0]  msg_esn;
  logic [31:0]  msg_salt;
  logic [23:0]  msg_dqp;
  logic [2:0]   msg_mtu_code;
  logic [24:0]  msg_packets;

  tse_req_intake u_req_intake (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (port_rst_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_qp          (lookup_qp),
    .lookup_rdata_valid (lookup_rdata_valid),
    .lookup_key         (lookup_key),
    .lookup_hkey        (lookup_hkey),
    .lookup_esn         (lookup_esn),
    .lookup_salt        (lookup_salt),
    .lookup_dest_qp     (lookup_dest_qp),
    .lookup_mtu_code    (lookup_mtu_code),
    .writeback_valid    (writeback_valid),
    .writeback_esn      (writeback_esn),
    .error_mtu          (error_mtu),
    .msg_valid          (msg_valid),
    .msg_ready          (msg_ready),
    .msg_req            (msg_req),
    .msg_key            (msg_key),
    .msg_hkey           (msg_hkey),
    .msg_esn            (msg_esn),
    .msg_salt           (msg_salt),
    .msg_dqp            (msg_dqp),
    .msg_mtu_code       (msg_mtu_code),
    .msg_packets        (msg_packets)
  );

  // Context file ports
  logic         alloc_valid;
  logic         alloc_ready;
  logic [3:0]   alloc_sel;
  logic [127:0] alloc_counter;
  logic [31:0]  alloc_icrc;
  logic [6:0]   alloc_aad_len;
  logic [12:0]  alloc_pay_len;
  logic         egress_we;
  logic [3:0]   egress_sel;
  logic [31:0]  egress_icrc;
  logic [12:0]  egress_sent;
  logic         counter_we;
  logic [3:0]   counter_sel;
  logic [127:0] counter_wdata;
  logic         ghash_we;
  logic [3:0]   ghash_sel;
  logic [127:0] ghash_wdata;
  logic [3:0]   r0_sel;
  logic [6:0]   r0_aad_len;
  logic [12:0]  r0_pay_len;
  logic [12:0]  r0_sent;
  logic [3:0]   r1_sel;
  logic [127:0] r1_counter;
  logic [3:0]   r2_sel;
  logic [127:0] r2_ghash;
  logic [6:0]   r2_aad_len;
  logic [12:0]  r2_pay_len;
  logic [3:0]   r3_sel;
  logic [127:0] r3_ghash;
  logic [31:0]  r3_icrc;
  logic [6:0]   r3_aad_len;
  logic [12:0]  r3_pay_len;
  logic [12:0]  r3_sent;

  // Segmenter
  logic [3:0]   entry_busy;
  logic         free_valid;
  logic [3:0]   free_sel;
  logic         keystream_desc_valid;
  logic         keystream_desc_ready;
  logic [255:0] keystream_desc_key;
  logic [3:0]   keystream_desc_sel;
  logic [8:0]   keystream_desc_blocks;
  logic         ghash_desc_valid;
  logic         ghash_desc_ready;
  logic [3:0]   ghash_desc_sel;
  logic [127:0] ghash_desc_hkey;
  logic         aad_valid;
  logic         aad_ready;
  logic [127:0] aad_block;
  logic         aad_last;
  logic         cipher_desc_valid;
  logic         cipher_desc_ready;
  logic [3:0]   cipher_desc_sel;
  logic [8:0]   cipher_desc_beats;
  logic         cipher_desc_last;
  logic         header_slot;
  logic [9:0]   header_pick;
  logic [127:0] header_data;
  logic         header_release;

  tse_segmenter u_segmenter (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .msg_valid             (msg_valid),
    .msg_ready             (msg_ready),
    .msg_req               (msg_req),
    .msg_key               (msg_key),
    .msg_hkey              (msg_hkey),
    .msg_esn               (msg_esn),
    .msg_salt              (msg_salt),
    .msg_dqp               (msg_dqp),
    .msg_mtu_code          (msg_mtu_code),
    .msg_packets           (msg_packets),
    .alloc_valid           (alloc_valid),
    .alloc_ready           (alloc_ready),
    .alloc_sel             (alloc_sel),
    .alloc_counter         (alloc_counter),
    .alloc_icrc            (alloc_icrc),
    .alloc_aad_len         (alloc_aad_len),
    .alloc_pay_len         (alloc_pay_len),
    .entry_busy            (entry_busy),
    .free_valid            (free_valid),
    .free_sel              (free_sel),
    .keystream_desc_valid  (keystream_desc_valid),
    .keystream_desc_ready  (keystream_desc_ready),
    .keystream_desc_key    (keystream_desc_key),
    .keystream_desc_sel    (keystream_desc_sel),
    .keystream_desc_blocks (keystream_desc_blocks),
    .ghash_desc_valid      (ghash_desc_valid),
    .ghash_desc_ready      (ghash_desc_ready),
    .ghash_desc_sel        (ghash_desc_sel),
    .ghash_desc_hkey       (ghash_desc_hkey),
    .aad_valid             (aad_valid),
    .aad_ready             (aad_ready),
    .aad_block             (aad_block),
    .aad_last              (aad_last),
    .cipher_desc_valid     (cipher_desc_valid),
    .cipher_desc_ready     (cipher_desc_ready),
    .cipher_desc_sel       (cipher_desc_sel),
    .cipher_desc_beats     (cipher_desc_beats),
    .cipher_desc_last      (cipher_desc_last),
    .header_slot           (header_slot),
    .header_pick           (header_pick),
    .header_data           (header_data),
    .header_release        (header_release)
  );

  // Keystream scheduler and round units
  logic [3:0]   keystream_level;
  logic [127:0] keystream_block;
  logic         keystream_pop;
  logic         tag_valid;
  logic [127:0] tag_mask;
  logic         tag_pop;

  tse_keystream u_keystream (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .desc_valid      (keystream_desc_valid),
    .desc_ready      (keystream_desc_ready),
    .desc_key        (keystream_desc_key),
    .desc_sel        (keystream_desc_sel),
    .desc_blocks     (keystream_desc_blocks),
    .r1_sel          (r1_sel),
    .r1_counter      (r1_counter),
    .counter_we      (counter_we),
    .counter_sel     (counter_sel),
    .counter_wdata   (counter_wdata),
    .keystream_level (keystream_level),
    .keystream_block (keystream_block),
    .keystream_pop   (keystream_pop),
    .tag_valid       (tag_valid),
    .tag_mask        (tag_mask),
    .tag_pop         (tag_pop)
  );

  // Cipher stage
  logic         header_sent;
  logic         ct_valid;
  logic         ct_ready;
  logic [127:0] ct_data;
  logic [4:0]   ct_bytes;
  logic         ghash_ct_valid;
  logic         ghash_ct_ready;
  logic [127:0] ghash_ct_block;

  tse_cipher u_cipher (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .pay_tvalid        (pay_tvalid),
    .pay_tready        (pay_tready),
    .pay_tdata         (pay_tdata),
    .pay_tlast         (pay_tlast),
    .desc_valid        (cipher_desc_valid),
    .desc_ready        (cipher_desc_ready),
    .desc_sel          (cipher_desc_sel),
    .desc_beats        (cipher_desc_beats),
    .desc_last         (cipher_desc_last),
    .r0_sel            (r0_sel),
    .r0_pay_len        (r0_pay_len),
    .keystream_level   (keystream_level),
    .keystream_block   (keystream_block),
    .keystream_pop     (keystream_pop),
    .header_sent       (header_sent),
    .ct_valid          (ct_valid),
    .ct_ready          (ct_ready),
    .ct_data           (ct_data),
    .ct_bytes          (ct_bytes),
    .ghash_ct_valid    (ghash_ct_valid),
    .ghash_ct_ready    (ghash_ct_ready),
    .ghash_ct_block    (ghash_ct_block),
    .error_early_tlast (error_early_tlast),
    .error_late_tlast  (error_late_tlast)
  );

  // GHASH
  logic       ghash_done_valid;
  logic [3:0] ghash_done_sel;

  tse_ghash u_ghash (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .desc_valid  (ghash_desc_valid),
    .desc_ready  (ghash_desc_ready),
    .desc_sel    (ghash_desc_sel),
    .desc_hkey   (ghash_desc_hkey),
    .aad_valid   (aad_valid),
    .aad_ready   (aad_ready),
    .aad_block   (aad_block),
    .aad_last    (aad_last),
    .ct_valid    (ghash_ct_valid),
    .ct_ready    (ghash_ct_ready),
    .ct_block    (ghash_ct_block),
    .r2_sel      (r2_sel),
    .r2_ghash    (r2_ghash),
    .r2_aad_len  (r2_aad_len),
    .r2_pay_len  (r2_pay_len),
    .ghash_we    (ghash_we),
    .ghash_sel   (ghash_sel),
    .ghash_wdata (ghash_wdata),
    .done_valid  (ghash_done_valid),
    .done_sel    (ghash_done_sel)
  );

  // Packet context file
  tse_ctx_file u_ctx_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_sel     (alloc_sel),
    .alloc_counter (alloc_counter),
    .alloc_icrc    (alloc_icrc),
    .alloc_aad_len (alloc_aad_len),
    .alloc_pay_len (alloc_pay_len),
    .egress_we     (egress_we),
    .egress_sel    (egress_sel),
    .egress_icrc   (egress_icrc),
    .egress_sent   (egress_sent),
    .counter_we    (counter_we),
    .counter_sel   (counter_sel),
    .counter_wdata (counter_wdata),
    .ghash_we      (ghash_we),
    .ghash_sel     (ghash_sel),
    .ghash_wdata   (ghash_wdata),
    .r0_sel        (r0_sel),
    .r0_aad_len    (r0_aad_len),
    .r0_pay_len    (r0_pay_len),
    .r0_sent       (r0_sent),
    .r1_sel        (r1_sel),
    .r1_counter    (r1_counter),
    .r2_sel        (r2_sel),
    .r2_ghash      (r2_ghash),
    .r2_aad_len    (r2_aad_len),
    .r2_pay_len    (r2_pay_len),
    .r3_sel        (r3_sel),
    .r3_ghash      (r3_ghash),
    .r3_icrc       (r3_icrc),
    .r3_aad_len    (r3_aad_len),
    .r3_pay_len    (r3_pay_len),
    .r3_sent       (r3_sent)
  );

  // Egress
  tse_egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .entry_busy       (entry_busy),
    .free_valid       (free_valid),
    .free_sel         (free_sel),
    .header_slot      (header_slot),
    .header_pick      (header_pick),
    .header_data      (header_data),
    .header_release   (header_release),
    .ct_valid         (ct_valid),
    .ct_ready         (ct_ready),
    .ct_data          (ct_data),
    .ct_bytes         (ct_bytes),
    .header_sent      (header_sent),
    .tag_valid        (tag_valid),
    .tag_mask         (tag_mask),
    .tag_pop          (tag_pop),
    .ghash_done_valid (ghash_done_valid),
    .ghash_done_sel   (ghash_done_sel),
    .r3_sel           (r3_sel),
    .r3_ghash         (r3_ghash),
    .r3_icrc          (r3_icrc),
    .r3_aad_len       (r3_aad_len),
    .r3_pay_len       (r3_pay_len),
    .r3_sent          (r3_sent),
    .egress_we        (egress_we),
    .egress_sel       (egress_sel),
    .egress_icrc      (egress_icrc),
    .egress_sent      (egress_sent),
    .egr_tvalid       (egr_tvalid),
    .egr_tready       (egr_tready),
    .egr_tdata        (egr_tdata),
    .egr_tkeep        (egr_tkeep),
    .egr_tlast        (egr_tlast)
  );

endmodule
