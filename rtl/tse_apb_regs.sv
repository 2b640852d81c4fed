// APB slave for the register map and the pclk half of the command handshake.
// Every access is answered in its access phase, with read data and the error
// flag decided one cycle earlier at the setup phase. COMMAND raises cmd_req,
// which is held until the core acknowledges it or is seen in reset. The
// staging registers hold the row that a commit writes and cannot change while
// a command is in flight, so the core reads them straight across the crossing.
module tse_apb_regs
  import sopot_tse_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_n,

  // APB slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Command request to the core
  output logic         cmd_req,
  output logic         cmd_commit,
  output logic         cmd_clear,

  // Staging registers, read by the core under cmd_req
  output logic [7:0]   stage_row_qp,
  output logic [4:0]   stage_row_mask,
  output logic [255:0] stage_key,
  output logic [127:0] stage_hkey,
  output logic [63:0]  stage_esn,
  output logic [31:0]  stage_salt,
  output logic [23:0]  stage_dest_qp,
  output logic [2:0]   stage_mtu_code,

  // From the core, asynchronous
  input  logic         cmd_ack,
  input  logic [2:0]   error_flags,
  input  logic         core_rst_n
);

  logic         cmd_req_q;
  logic         cmd_commit_q;
  logic         cmd_clear_q;
  logic         aborted_q;
  logic [31:0]  prdata_q;
  logic         pslverr_q;

  logic [7:0]   stage_row_qp_q;
  logic [4:0]   stage_row_mask_q;
  logic [255:0] stage_key_q;
  logic [127:0] stage_hkey_q;
  logic [31:0]  stage_esn_lo_q;
  logic [31:0]  stage_esn_hi_q;
  logic [31:0]  stage_salt_q;
  logic [23:0]  stage_dest_qp_q;
  logic [2:0]   stage_mtu_code_q;

  logic         ack_sync;
  logic [2:0]   error_sync;
  logic         core_rst_n_sync;

  // Core state synchronizers
  // These are not reset, so that they keep following the core through an APB
  // reset and BUSY, ERROR and CORE_RESET are right in the first cycle after it.
  tse_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cmd_ack),
    .q     (ack_sync)
  );

  tse_sync #(.WIDTH(3)) u_error_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (error_flags),
    .q     (error_sync)
  );

  tse_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_n_sync)
  );

  logic busy;
  assign busy = cmd_req_q | ack_sync;

  // Address decode
  logic word_aligned;
  logic hit_id;
  logic hit_status;
  logic hit_error;
  logic hit_row_qp;
  logic hit_row_mask;
  logic hit_command;
  logic hit_key;
  logic hit_hkey;
  logic hit_esn_lo;
  logic hit_esn_hi;
  logic hit_salt;
  logic hit_qpcfg;
  logic hit_any;
  logic hit_read_only;
  logic hit_staged;

  assign word_aligned = apb_paddr[1:0] == 2'b00;
  assign hit_id = apb_paddr == ADDR_ID;
  assign hit_status = apb_paddr == ADDR_STATUS;
  assign hit_error = apb_paddr == ADDR_ERROR;
  assign hit_row_qp = apb_paddr == ADDR_ROW_QP;
  assign hit_row_mask = apb_paddr == ADDR_ROW_MASK;
  assign hit_command = apb_paddr == ADDR_COMMAND;
  assign hit_key = word_aligned && apb_paddr[11:5] == ADDR_KEY0[11:5];
  assign hit_hkey = word_aligned && apb_paddr[11:4] == ADDR_HKEY0[11:4];
  assign hit_esn_lo = apb_paddr == ADDR_ESN_LO;
  assign hit_esn_hi = apb_paddr == ADDR_ESN_HI;
  assign hit_salt = apb_paddr == ADDR_SALT;
  assign hit_qpcfg = apb_paddr == ADDR_QPCFG;

  assign hit_read_only = hit_id | hit_status;
  assign hit_staged = hit_row_qp | hit_row_mask | hit_command | hit_key | hit_hkey
                    | hit_esn_lo | hit_esn_hi | hit_salt | hit_qpcfg;
  assign hit_any = hit_read_only | hit_error | hit_staged;

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_status) begin
      read_data[1:0] = {~core_rst_n_sync, busy};
    end
    if (hit_error) begin
      read_data[3:0] = {aborted_q, error_sync};
    end
    if (hit_row_qp) begin
      read_data[7:0] = stage_row_qp_q;
    end
    if (hit_row_mask) begin
      read_data[4:0] = stage_row_mask_q;
    end
    if (hit_esn_lo) begin
      read_data = stage_esn_lo_q;
    end
    if (hit_esn_hi) begin
      read_data = stage_esn_hi_q;
    end
    if (hit_salt) begin
      read_data = stage_salt_q;
    end
    if (hit_qpcfg) begin
      read_data[26:0] = {stage_mtu_code_q, stage_dest_qp_q};
    end
  end

  logic setup_phase;
  logic refused;

  assign setup_phase = apb_psel && !apb_penable;
  assign refused = !hit_any
                || (apb_pwrite && hit_read_only)
                || (apb_pwrite && hit_staged && busy);

  // Response registers
  // pslverr_q resets to 1 so that a transfer whose setup phase fell inside the
  // reset completes with an error instead of writing a register it never decoded.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata_q <= '0;
      pslverr_q <= 1'b1;
    end else if (setup_phase) begin
      prdata_q <= apb_pwrite ? '0 : read_data;
      pslverr_q <= refused;
    end else if (!apb_psel) begin
      pslverr_q <= 1'b0;
    end
  end

  // No wait states, so ready is the synchronized reset itself.
  assign apb_pready = rst_n;
  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

  logic write;
  assign write = rst_n && apb_psel && apb_penable && apb_pwrite && !pslverr_q;

  // Staging registers
  always_ff @(posedge pclk) begin
    if (write && hit_row_qp) begin
      stage_row_qp_q <= apb_pwdata[7:0];
    end
    if (write && hit_row_mask) begin
      stage_row_mask_q <= apb_pwdata[4:0];
    end
    if (write && hit_esn_lo) begin
      stage_esn_lo_q <= apb_pwdata;
    end
    if (write && hit_esn_hi) begin
      stage_esn_hi_q <= apb_pwdata;
    end
    if (write && hit_salt) begin
      stage_salt_q <= apb_pwdata;
    end
    if (write && hit_qpcfg) begin
      stage_dest_qp_q <= apb_pwdata[23:0];
      stage_mtu_code_q <= apb_pwdata[26:24];
    end
    if (write && hit_command) begin
      cmd_commit_q <= apb_pwdata[0];
      cmd_clear_q <= apb_pwdata[1];
    end
  end

  always_ff @(posedge pclk) begin
    for (int word = 0; word < 8; word++) begin
      if (write && hit_key && apb_paddr[4:2] == 3'(word)) begin
        stage_key_q[32*word +: 32] <= apb_pwdata;
      end
    end
  end

  always_ff @(posedge pclk) begin
    for (int word = 0; word < 4; word++) begin
      if (write && hit_hkey && apb_paddr[3:2] == 2'(word)) begin
        stage_hkey_q[32*word +: 32] <= apb_pwdata;
      end
    end
  end

  // Command handshake
  logic start_command;
  assign start_command = write && hit_command && apb_pwdata[1:0] != 2'b00;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cmd_req_q <= 1'b0;
    end else if (start_command) begin
      cmd_req_q <= 1'b1;
    end else if (ack_sync || !core_rst_n_sync) begin
      cmd_req_q <= 1'b0;
    end
  end

  // ABORTED is set when the core is seen in reset with a request up.
  // A set in the same cycle as a write-one-to-clear wins.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      aborted_q <= 1'b0;
    end else if (cmd_req_q && !core_rst_n_sync) begin
      aborted_q <= 1'b1;
    end else if (write && hit_error && apb_pwdata[ERROR_ABORTED]) begin
      aborted_q <= 1'b0;
    end
  end

  assign cmd_req = cmd_req_q;
  assign cmd_commit = cmd_commit_q;
  assign cmd_clear = cmd_clear_q;
  assign stage_row_qp = stage_row_qp_q;
  assign stage_row_mask = stage_row_mask_q;
  assign stage_key = stage_key_q;
  assign stage_hkey = stage_hkey_q;
  assign stage_esn = {stage_esn_hi_q, stage_esn_lo_q};
  assign stage_salt = stage_salt_q;
  assign stage_dest_qp = stage_dest_qp_q;
  assign stage_mtu_code = stage_mtu_code_q;

endmodule
