// Queue-pair tables and the core half of the command handshake.
// Five single-port SRAMs hold the rows. A lookup reads all five at once and
// owns the tables until its ESN write-back, so a commit lands either before
// the read or after the write-back. A pending command takes the first cycle in
// which no lookup is open, and writes every selected table at ROW_QP together.
module tse_qp_tables (
  input  logic         clk,
  input  logic         rst_n,

  // Command request from the APB side, asynchronous
  input  logic         cmd_req,
  input  logic         cmd_commit,
  input  logic         cmd_clear,
  output logic         cmd_ack,

  // Staging registers, stable while cmd_req is high
  input  logic [7:0]   stage_row_qp,
  input  logic [4:0]   stage_row_mask,
  input  logic [255:0] stage_key,
  input  logic [127:0] stage_hkey,
  input  logic [63:0]  stage_esn,
  input  logic [31:0]  stage_salt,
  input  logic [23:0]  stage_dest_qp,
  input  logic [2:0]   stage_mtu_code,

  // Error events and sticky flags
  input  logic         error_early_tlast,
  input  logic         error_late_tlast,
  input  logic         error_mtu,
  output logic [2:0]   error_flags,

  // Lookup and ESN write-back
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [7:0]   lookup_qp,
  output logic         lookup_rdata_valid,
  output logic [255:0] lookup_key,
  output logic [127:0] lookup_hkey,
  output logic [63:0]  lookup_esn,
  output logic [31:0]  lookup_salt,
  output logic [23:0]  lookup_dest_qp,
  output logic [2:0]   lookup_mtu_code,
  input  logic         writeback_valid,
  input  logic [63:0]  writeback_esn
);

  logic       cmd_req_sync;
  logic       armed_q;
  logic       cmd_ack_q;
  logic       op_busy_q;
  logic [7:0] op_qp_q;
  logic [2:0] read_pipe_q;
  logic [2:0] error_flags_q;

  // Request synchronizer
  // Not reset, so that right after a core reset it already shows the true
  // request level and a request left over from before the reset cannot arm us.
  tse_sync #(.WIDTH(1)) u_cmd_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cmd_req),
    .q     (cmd_req_sync)
  );

  // Command scheduling
  logic pending;
  logic execute;
  logic commit;
  logic clear;
  logic lookup;

  assign pending = cmd_req_sync && armed_q && !cmd_ack_q;
  assign execute = pending && (!cmd_commit || !op_busy_q);
  assign commit = execute && cmd_commit;
  assign clear = execute && cmd_clear;

  assign lookup_ready = !op_busy_q && !pending;
  assign lookup = lookup_valid && lookup_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!cmd_req_sync) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack_q <= 1'b0;
    end else if (execute) begin
      cmd_ack_q <= 1'b1;
    end else if (!cmd_req_sync) begin
      cmd_ack_q <= 1'b0;
    end
  end

  assign cmd_ack = cmd_ack_q;

  // Lookup operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_busy_q <= 1'b0;
    end else if (lookup) begin
      op_busy_q <= 1'b1;
    end else if (writeback_valid) begin
      op_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      op_qp_q <= lookup_qp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[1:0], lookup};
    end
  end

  assign lookup_rdata_valid = read_pipe_q[2];

  // Table ports
  logic [4:0]   table_write;
  logic [7:0]   row_addr;
  logic         esn_req;
  logic         esn_we;
  logic [7:0]   esn_addr;
  logic [63:0]  esn_wdata;
  logic [127:0] key_lo_rdata;
  logic [127:0] key_hi_rdata;
  logic [63:0]  qpcfg_rdata;

  assign table_write = commit ? stage_row_mask : 5'b00000;
  assign row_addr = commit ? stage_row_qp : lookup_qp;

  assign esn_req = lookup || table_write[3] || writeback_valid;
  assign esn_we = table_write[3] || writeback_valid;
  assign esn_addr = writeback_valid ? op_qp_q : row_addr;
  assign esn_wdata = commit ? stage_esn : writeback_esn;

  tse_sram_256x128 u_key_lo_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (lookup || table_write[0]),
    .we    (table_write[0]),
    .addr  (row_addr),
    .wdata (stage_key[127:0]),
    .rdata (key_lo_rdata)
  );

  tse_sram_256x128 u_key_hi_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (lookup || table_write[1]),
    .we    (table_write[1]),
    .addr  (row_addr),
    .wdata (stage_key[255:128]),
    .rdata (key_hi_rdata)
  );

  tse_sram_256x128 u_hkey_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (lookup || table_write[2]),
    .we    (table_write[2]),
    .addr  (row_addr),
    .wdata (stage_hkey),
    .rdata (lookup_hkey)
  );

  tse_sram_256x64 u_esn_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (esn_req),
    .we    (esn_we),
    .addr  (esn_addr),
    .wdata (esn_wdata),
    .rdata (lookup_esn)
  );

  tse_sram_256x64 u_qpcfg_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (lookup || table_write[4]),
    .we    (table_write[4]),
    .addr  (row_addr),
    .wdata ({5'b00000, stage_mtu_code, stage_dest_qp, stage_salt}),
    .rdata (qpcfg_rdata)
  );

  assign lookup_key = {key_hi_rdata, key_lo_rdata};
  assign lookup_salt = qpcfg_rdata[31:0];
  assign lookup_dest_qp = qpcfg_rdata[55:32];
  assign lookup_mtu_code = qpcfg_rdata[58:56];

  // Sticky errors
  // An event in the same cycle as CLEAR_ERRORS keeps its bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags_q <= '0;
    end else begin
      error_flags_q <= {error_mtu, error_late_tlast, error_early_tlast}
                     | (error_flags_q & {3{!clear}});
    end
  end

  assign error_flags = error_flags_q;

  // Port rules
  a_commit_outside_lookup: assert property (@(posedge clk) disable iff (!rst_n)
    !(commit && (op_busy_q || lookup)));

  a_writeback_inside_lookup: assert property (@(posedge clk) disable iff (!rst_n)
    !(writeback_valid && !op_busy_q));

endmodule
