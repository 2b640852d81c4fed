// Work request intake at the north boundary.
// Requests land in a two-entry skid buffer, and the head's queue pair is read
// from all five tables at once. After the read data is registered we pick the
// packet count in one cycle, add it to the ESN in the next and write the sum
// back from a register, while the message is already offered to the segmenter. The next lookup
// starts after the message is taken, so it always follows the write-back.
module tse_req_intake
  import sopot_tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Work requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_data,

  // Lookup and ESN write-back
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [7:0]   lookup_qp,
  input  logic         lookup_rdata_valid,
  input  logic [255:0] lookup_key,
  input  logic [127:0] lookup_hkey,
  input  logic [63:0]  lookup_esn,
  input  logic [31:0]  lookup_salt,
  input  logic [23:0]  lookup_dest_qp,
  input  logic [2:0]   lookup_mtu_code,
  output logic         writeback_valid,
  output logic [63:0]  writeback_esn,
  output logic         error_mtu,

  // Message to the segmenter
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [511:0] msg_req,
  output logic [255:0] msg_key,
  output logic [127:0] msg_hkey,
  output logic [63:0]  msg_esn,
  output logic [31:0]  msg_salt,
  output logic [23:0]  msg_dqp,
  output logic [2:0]   msg_mtu_code,
  output logic [24:0]  msg_packets
);

  logic [511:0] entry_data_q [2];
  logic [1:0]   entry_valid_q;
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [31:0]  read_copy_q;
  logic         ready_q;
  logic         engaged_q;
  logic         count_q;
  logic         sum_q;
  logic         writeback_q;
  logic         msg_valid_q;
  logic         error_mtu_q;

  logic [255:0] key_q;
  logic [127:0] hkey_q;
  logic [63:0]  esn_q;
  logic [31:0]  salt_q;
  logic [23:0]  dest_qp_q;
  logic [2:0]   table_mtu_code_q;
  logic [2:0]   mtu_code_q;
  logic [24:0]  packets_q;
  logic [15:0]  esn_mid_next_q;
  logic [15:0]  esn_top_next_q;
  logic         esn_mid_ones_q;
  logic [63:0]  writeback_esn_q;

  logic push;
  logic handoff;

  assign push = req_valid && req_ready;
  assign handoff = msg_valid_q && msg_ready;

  // Skid buffer
  // An empty entry under the write pointer loads req_data every cycle, so the
  // load enable comes from flops alone and req_valid only sets the valid bit.
  logic [1:0] entry_valid_next;

  always_comb begin
    entry_valid_next = entry_valid_q;
    if (push) begin
      entry_valid_next[write_ptr_q] = 1'b1;
    end
    if (handoff) begin
      entry_valid_next[read_ptr_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (write_ptr_q == 1'(entry) && !entry_valid_q[entry]) begin
        entry_data_q[entry] <= req_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 2'b00;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      entry_valid_q <= entry_valid_next;
      write_ptr_q <= write_ptr_q ^ push;
      read_ptr_q <= read_ptr_q ^ handoff;
      ready_q <= !(&entry_valid_next);
    end
  end

  assign req_ready = ready_q && port_rst_n;

  // Lookup issue
  logic lookup;

  assign lookup_valid = !engaged_q && entry_valid_q[read_ptr_q];
  assign lookup_qp = entry_data_q[read_ptr_q][REQ_QP_LSB +: 8];
  assign lookup = lookup_valid && lookup_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engaged_q <= 1'b0;
    end else if (lookup) begin
      engaged_q <= 1'b1;
    end else if (handoff) begin
      engaged_q <= 1'b0;
    end
  end

  // Table read data
  always_ff @(posedge clk) begin
    if (lookup_rdata_valid) begin
      key_q <= lookup_key;
      hkey_q <= lookup_hkey;
      esn_q <= lookup_esn;
      salt_q <= lookup_salt;
      dest_qp_q <= lookup_dest_qp;
      table_mtu_code_q <= lookup_mtu_code;
    end
  end

  // Packet count for every MTU
  // Computed while the tables are read, so that the stage after the read only
  // has to pick one by the row's MTU code. The length is registered first,
  // from the head entry while no lookup is open, and the counts follow it in
  // every cycle: the round-up bits and the carry out of the low 12 quotient
  // bits in one cycle, the split increment in the next. They settle three
  // edges after the lookup, a cycle before the count stage reads them.
  logic [31:0] length_q;
  logic [24:0] quotient [5];
  logic [4:0]  round_up_q;
  logic [4:0]  low_ones_q;
  logic [24:0] packets_for_mtu_q [5];

  always_ff @(posedge clk) begin
    if (!engaged_q) begin
      length_q <= entry_data_q[read_ptr_q][REQ_LENGTH_LSB +: 32];
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_mtu
    assign quotient[index] = 25'(length_q >> (8 + index));

    always_ff @(posedge clk) begin
      round_up_q[index] <= (length_q[7 + index:0] != '0) || (length_q == 32'd0);
      low_ones_q[index] <= &quotient[index][11:0];
      packets_for_mtu_q[index][11:0] <= quotient[index][11:0] + {11'd0, round_up_q[index]};
      packets_for_mtu_q[index][24:12] <= quotient[index][24:12] + {12'd0, round_up_q[index] && low_ones_q[index]};
    end
  end

  // Count stage
  logic reserved_code;
  logic [2:0] mtu_code;

  assign reserved_code = table_mtu_code_q < MTU_CODE_256 || table_mtu_code_q > MTU_CODE_4096;
  assign mtu_code = reserved_code ? MTU_CODE_256 : table_mtu_code_q;

  always_ff @(posedge clk) begin
    if (count_q) begin
      mtu_code_q <= mtu_code;
      packets_q <= packets_for_mtu_q[mtu_code - MTU_CODE_256];
      esn_mid_next_q <= esn_q[47:32] + 16'd1;
      esn_top_next_q <= esn_q[63:48] + 16'd1;
      esn_mid_ones_q <= &esn_q[47:32];
    end
  end

  // ESN write-back
  // The upper half is a carry select between the ESN and its increment, both
  // ready from registers, to keep the 64-bit sum inside one cycle. The
  // increment is itself cut at bit 48 in the same way. The sum is registered
  // here because the ESN table sits at the far edge of the core.
  logic [32:0] esn_low_sum;
  logic [31:0] esn_high_next;

  assign esn_low_sum = {1'b0, esn_q[31:0]} + {8'd0, packets_q};
  assign esn_high_next = {esn_mid_ones_q ? esn_top_next_q : esn_q[63:48], esn_mid_next_q};

  always_ff @(posedge clk) begin
    if (sum_q) begin
      writeback_esn_q[31:0] <= esn_low_sum[31:0];
      writeback_esn_q[63:32] <= esn_low_sum[32] ? esn_high_next : esn_q[63:32];
    end
  end

  assign writeback_valid = writeback_q;
  assign writeback_esn = writeback_esn_q;

  // Pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 1'b0;
      sum_q <= 1'b0;
      writeback_q <= 1'b0;
      msg_valid_q <= 1'b0;
      error_mtu_q <= 1'b0;
    end else begin
      count_q <= lookup_rdata_valid;
      sum_q <= count_q;
      writeback_q <= sum_q;
      msg_valid_q <= count_q || (msg_valid_q && !msg_ready);
      error_mtu_q <= count_q && reserved_code;
    end
  end

  assign error_mtu = error_mtu_q;

  // Message
  assign msg_valid = msg_valid_q;

  // The message is read through 32 copies of the read pointer, one for every
  // 16 bits, because the segmenter loads its header slots from all 512 bits.
  // Each copy toggles on itself, which keeps synthesis from merging them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_copy_q <= '0;
    end else if (handoff) begin
      read_copy_q <= ~read_copy_q;
    end
  end

  for (genvar i = 0; i < 512; i++) begin : g_msg_req
    assign msg_req[i] = read_copy_q[i / 16] ? entry_data_q[1][i] : entry_data_q[0][i];
  end
  assign msg_key = key_q;
  assign msg_hkey = hkey_q;
  assign msg_esn = esn_q;
  assign msg_salt = salt_q;
  assign msg_dqp = dest_qp_q;
  assign msg_mtu_code = mtu_code_q;
  assign msg_packets = packets_q;

endmodule
