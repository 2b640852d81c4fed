// Self-checking top-level testbench of sopot_tse
`timescale 1ns/1ps

module sopot_tse_tb;

  import sopot_tse_pkg::ROUND_UNITS;

  // Vector array sizes, matched by model/gen_vectors.py
  localparam int MAX_ROWS = 160;
  localparam int MAX_REQUESTS = 256;
  localparam int MAX_PAYLOAD = 16384;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_SEGMENTS = 160;
  localparam int MAX_MARKS = 8;
  localparam int MAX_ALTERNATIVES = 32;
  localparam int LAYOUT_WORDS = 8 + MAX_MARKS + 4 * (MAX_SEGMENTS + 1);
  localparam int MAX_GROUPS = 256;

  localparam logic [15:0] NOT_SWITCHED = 16'hFFFF;

  // Beat kinds
  localparam int HEADER_BEAT = 0;
  localparam int CIPHER_BEAT = 1;
  localparam int FILL_BEAT = 2;
  localparam int TAG_BEAT = 3;
  localparam int ICRC_BEAT = 4;

  // Register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] ERROR_ADDR = 12'h008;
  localparam logic [11:0] ROW_QP_ADDR = 12'h010;
  localparam logic [11:0] ROW_MASK_ADDR = 12'h014;
  localparam logic [11:0] COMMAND_ADDR = 12'h018;
  localparam logic [11:0] KEY_ADDR = 12'h020;
  localparam logic [11:0] HKEY_ADDR = 12'h040;
  localparam logic [11:0] ESN_LO_ADDR = 12'h050;
  localparam logic [11:0] ESN_HI_ADDR = 12'h054;
  localparam logic [11:0] SALT_ADDR = 12'h058;
  localparam logic [11:0] QPCFG_ADDR = 12'h05C;

  localparam logic [31:0] ID_VALUE = 32'h5453_4501;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] EARLY_TLAST = 32'h1;
  localparam logic [31:0] LATE_TLAST = 32'h2;
  localparam logic [31:0] MTU_ERROR = 32'h4;
  localparam logic [31:0] ABORTED = 32'h8;
  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] CLEAR_ERRORS = 32'h2;

  localparam realtime RESET_NS = 40.0;
  localparam realtime PCLK_NS = 5.0;
  localparam realtime APB_DRIVE_NS = 1.0;
  localparam int LATENCY_LIMIT = 5;
  localparam int APB_TIMEOUT = 64;
  localparam int READY_AFTER_RESET = 8;
  localparam int CLK_SWEEP_MARGIN = 4;
  localparam int PCLK_SWEEP_MARGIN = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  logic req_valid = 1'b0;
  wire req_ready;
  logic [511:0] req_data = '0;

  logic pay_tvalid = 1'b0;
  wire pay_tready;
  logic [127:0] pay_tdata = '0;
  logic [15:0] pay_tkeep = '0;
  logic pay_tlast = 1'b0;

  wire egr_tvalid;
  logic egr_tready = 1'b0;
  wire [127:0] egr_tdata;
  wire [15:0] egr_tkeep;
  wire egr_tlast;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  sopot_tse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .pay_tvalid  (pay_tvalid),
    .pay_tready  (pay_tready),
    .pay_tdata   (pay_tdata),
    .pay_tkeep   (pay_tkeep),
    .pay_tlast   (pay_tlast),
    .egr_tvalid  (egr_tvalid),
    .egr_tready  (egr_tready),
    .egr_tdata   (egr_tdata),
    .egr_tkeep   (egr_tkeep),
    .egr_tlast   (egr_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Vectors
  logic [31:0] layout [LAYOUT_WORDS];
  logic [575:0] row_words [MAX_ROWS];
  logic [511:0] request_words [MAX_REQUESTS];
  logic [135:0] payload_words [MAX_PAYLOAD];
  logic [127:0] record_words [MAX_RECORDS];
  logic [151:0] beat_words [MAX_BEATS];

  int slot_count = 0;
  int record_count = 0;
  int segment_count = 0;
  int slot_first_record [MAX_RECORDS];
  int slot_records [MAX_RECORDS];

  // Run state
  string test_name = "workload";
  string reset_mode = "";
  string run_label = "";
  int seed = 1;
  bit trace = 1'b0;
  bit abort_while_busy = 1'b0;
  longint watchdog_cycles = 400000;
  real period_ns = 0.941;
  realtime clk_high_ns = 0.470;
  realtime clk_low_ns = 0.471;
  realtime clk_rise_time = 0.0;
  realtime pclk_rise_time = 0.0;
  longint cycle = 0;
  int errors = 0;
  bit run_over = 1'b0;
  bit checks_armed = 1'b0;
  logic [31:0] random_state [4];

  // Requests and payload
  int request_next = 0;
  int request_limit = 0;
  int request_restart = -1;
  int request_gap_percent = 0;
  int payload_next = 0;
  int payload_limit = 0;
  int payload_restart = -1;
  int payload_gap_percent = 0;
  int payload_gap_cycles = 0;
  int payload_idle_beat = -1;
  int payload_idle_left = 0;
  longint accepted_cycles [$];

  // Egress
  int egress_ready_percent = 100;
  bit egress_hold = 1'b0;
  int egress_run_left = 0;
  bit egress_run_ready = 1'b1;
  longint tready_low_cycle = -1;
  longint longest_latency = 0;
  int packets_checked = 0;
  int slot_current = 0;
  int slot_limit = 0;
  int beat_index = 0;
  bit packet_failed = 1'b0;
  logic [MAX_ALTERNATIVES-1:0] candidates = '0;
  int group_switch [MAX_GROUPS];
  longint packet_end_cycles [$];
  logic [23:0] packet_dqp = '0;
  logic [23:0] packet_psn = '0;
  bit packet_seen [logic [63:0]];
  logic [127:0] slot_tag [MAX_RECORDS];
  logic [31:0] slot_icrc [MAX_RECORDS];
  int stall_cycles [5] = '{0, 0, 0, 0, 0};
  bit egress_held = 1'b0;
  logic [144:0] egress_held_beat = '0;

  // Reporting

  function automatic void end_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", run_label, errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR %s cycle %0d (%0t): %s", run_label, cycle, $realtime, message);
    if (errors >= 12)
      end_run();
  endfunction

  // Random numbers, one xorshift stream per process so that runs repeat exactly

  function automatic int unsigned draw(input int stream, input int unsigned range);
    logic [31:0] state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return range == 0 ? state : state % range;
  endfunction

  // Vector fields

  function automatic int segment_request(input int segment);
    return int'(layout[8 + MAX_MARKS + 4 * segment]);
  endfunction

  function automatic int segment_payload(input int segment);
    return int'(layout[8 + MAX_MARKS + 4 * segment + 1]);
  endfunction

  function automatic int segment_slot(input int segment);
    return int'(layout[8 + MAX_MARKS + 4 * segment + 2]);
  endfunction

  function automatic int mark(input int index);
    return int'(layout[8 + index]);
  endfunction

  function automatic int record_slot(input int record);
    return int'(record_words[record][15:0]);
  endfunction

  function automatic logic [15:0] record_switch(input int record);
    return record_words[record][31:16];
  endfunction

  function automatic int record_group(input int record);
    return int'(record_words[record][39:32]);
  endfunction

  function automatic logic [7:0] record_generation(input int record);
    return record_words[record][47:40];
  endfunction

  function automatic int record_first_beat(input int record);
    return int'(record_words[record][95:64]);
  endfunction

  function automatic int record_beats(input int record);
    return int'(record_words[record][111:96]);
  endfunction

  function automatic int beat_kind(input int beat);
    return int'(beat_words[beat][147:145]);
  endfunction

  function automatic logic [127:0] byte_mask(input logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++)
      mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic void load_vectors();
    string folder;
    int record;
    folder = reset_mode == "" ? test_name : {test_name, "_", reset_mode};
    folder = {"tests/cases/bench/", folder, "/"};
    foreach (layout[i])
      layout[i] = '0;
    $readmemh({folder, "layout.hex"}, layout);
    $readmemh({folder, "rows.hex"}, row_words);
    $readmemh({folder, "requests.hex"}, request_words);
    $readmemh({folder, "payload.hex"}, payload_words);
    $readmemh({folder, "records.hex"}, record_words);
    $readmemh({folder, "beats.hex"}, beat_words);
    slot_count = int'(layout[3]);
    record_count = int'(layout[4]);
    segment_count = int'(layout[6]);
    if (segment_count == 0)
      fail({"no vectors in ", folder});

    // Records of one slot are contiguous
    foreach (slot_records[i])
      slot_records[i] = 0;
    for (record = 0; record < record_count; record++) begin
      if (slot_records[record_slot(record)] == 0)
        slot_first_record[record_slot(record)] = record;
      slot_records[record_slot(record)]++;
    end
  endfunction

  // Clocks

  task automatic start_clocks();
    int period_ps;
    realtime pclk_phase;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("reset=%s", reset_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    abort_while_busy = $test$plusargs("abort_while_busy");
    run_label = reset_mode == "" ? test_name : {test_name, "/", reset_mode};
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (stream + 1);

    // Round to whole picoseconds so that the period is exact
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    pclk_phase = draw(0, 5000) / 1000.0;
    fork
      forever begin
        #(clk_low_ns);
        clk_rise_time = $realtime;
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever begin
          pclk_rise_time = $realtime;
          pclk = 1'b1;
          #(PCLK_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_NS / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      end_run();
    end
  end

  // Request driver. A core reset moves the stream to request_restart.

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      if (!rst_n)
        fail("request taken while rst_n is low");
      request_next++;
    end
    if (!rst_n && request_restart >= 0)
      request_next = request_restart;

    if (req_valid && !req_ready && rst_n) begin
      // hold the offer until it is taken
    end else if (request_next < request_limit && draw(1, 100) >= request_gap_percent) begin
      req_valid <= 1'b1;
      req_data <= request_words[request_next];
    end else begin
      req_valid <= 1'b0;
      req_data <= {16{draw(1, 0)}};
    end
  end

  // Payload driver. pay_tkeep carries noise, the block ignores it.
  // A beat may ask for idle cycles before it. Only cycles with pay_tready high count, so that
  // the block sees every one of them. pay_tlast is held high through those cycles, because
  // the block must not take it while pay_tvalid is low.

  always @(posedge clk) begin
    if (pay_tvalid && pay_tready) begin
      if (!rst_n)
        fail("payload beat taken while rst_n is low");
      if (!payload_words[payload_next][129])
        accepted_cycles.push_back(cycle);
      payload_next++;
    end
    if (!rst_n && payload_restart >= 0)
      payload_next = payload_restart;

    if (payload_idle_beat != payload_next) begin
      payload_idle_beat = payload_next;
      payload_idle_left = int'(payload_words[payload_next][133:130]);
    end else if (!pay_tvalid && pay_tready && payload_idle_left > 0) begin
      payload_idle_left--;
    end

    if (pay_tvalid && !pay_tready && rst_n) begin
      // hold the beat until it is taken
    end else if (payload_next < payload_limit && payload_idle_left == 0
                 && draw(2, 100) >= payload_gap_percent) begin
      pay_tvalid <= 1'b1;
      pay_tdata <= payload_words[payload_next][127:0];
      pay_tlast <= payload_words[payload_next][128];
      pay_tkeep <= 16'(draw(2, 65536));
    end else begin
      if (payload_next < payload_limit)
        payload_gap_cycles++;
      pay_tvalid <= 1'b0;
      pay_tdata <= {draw(2, 0), draw(2, 0), draw(2, 0), draw(2, 0)};
      pay_tlast <= draw(2, 2) != 0 || payload_idle_left > 0;
      pay_tkeep <= 16'(draw(2, 65536));
    end
  end

  // Egress ready, in random runs of one to eight cycles

  always @(posedge clk) begin
    if (egress_run_left == 0) begin
      egress_run_ready = draw(3, 100) < egress_ready_percent;
      egress_run_left = 1 + draw(3, 8);
    end
    egress_run_left--;
    egr_tready <= !egress_hold && egress_run_ready;
    if (!egr_tready)
      tready_low_cycle = cycle;
  end

  // Egress checker

  function automatic bit eligible(input int record, input int slot);
    int group;
    group = record_group(record);
    if (group == 0)
      return 1'b1;
    if (group_switch[group] < 0)
      return record_switch(record) == NOT_SWITCHED || int'(record_switch(record)) == slot;
    return int'(record_switch(record)) == group_switch[group];
  endfunction

  function automatic int first_candidate();
    for (int i = 0; i < MAX_ALTERNATIVES; i++)
      if (candidates[i])
        return slot_first_record[slot_current] + i;
    return -1;
  endfunction

  function automatic int current_kind();
    int record;
    record = beat_index == 0 ? slot_first_record[slot_current] : first_candidate();
    if (record < 0 || beat_index >= record_beats(record))
      return HEADER_BEAT;
    return beat_kind(record_first_beat(record) + beat_index);
  endfunction

  function automatic bit beat_matches(input int beat);
    logic [127:0] mask;
    mask = byte_mask(beat_words[beat][143:128]);
    return ((egr_tdata ^ beat_words[beat][127:0]) & mask) == '0
        && egr_tkeep == beat_words[beat][143:128]
        && egr_tlast == beat_words[beat][144];
  endfunction

  function automatic void check_latency();
    longint accepted;
    if (accepted_cycles.size() == 0) begin
      fail("ciphertext beat with no payload beat taken for it");
      return;
    end
    accepted = accepted_cycles.pop_front();
    if (tready_low_cycle < accepted && cycle - accepted > longest_latency)
      longest_latency = cycle - accepted;
    if (tready_low_cycle < accepted && cycle - accepted > longint'(LATENCY_LIMIT))
      fail($sformatf("slot %0d beat %0d left egress %0d cycles after its payload beat (limit %0d)",
                     slot_current, beat_index, cycle - accepted, LATENCY_LIMIT));
  endfunction

  function automatic void finish_packet();
    int record;
    logic [63:0] key;
    record = first_candidate();
    if (!packet_failed && record >= 0) begin
      if (record_group(record) != 0 && record_switch(record) != NOT_SWITCHED)
        group_switch[record_group(record)] = int'(record_switch(record));
      key = {record_generation(record), 8'h00, packet_dqp, packet_psn};
      if (packet_seen.exists(key))
        fail($sformatf("slot %0d repeats destination QP %06h PSN %06h in key generation %0d",
                       slot_current, packet_dqp, packet_psn, record_generation(record)));
      packet_seen[key] = 1'b1;
      packets_checked++;
    end
    packet_end_cycles.push_back(cycle);
    slot_current++;
    beat_index = 0;
    packet_failed = 1'b0;
  endfunction

  function automatic void check_beat();
    int first;
    int record;
    int beat;
    int kind;
    logic [MAX_ALTERNATIVES-1:0] matched;

    if (slot_current >= slot_limit) begin
      fail($sformatf("egress beat when no packet is due (tdata %032h tkeep %04h tlast %0d)",
                     egr_tdata, egr_tkeep, egr_tlast));
      return;
    end
    first = slot_first_record[slot_current];

    if (beat_index == 0) begin
      candidates = '0;
      for (int i = 0; i < slot_records[slot_current]; i++)
        candidates[i] = eligible(first + i, slot_current);
      if (candidates == '0) begin
        fail($sformatf("slot %0d has no expectation on the path taken", slot_current));
        packet_failed = 1'b1;
      end
    end

    if ((egr_tdata & ~byte_mask(egr_tkeep)) != '0)
      fail($sformatf("slot %0d beat %0d has null bytes that are not zero (tdata %032h tkeep %04h)",
                     slot_current, beat_index, egr_tdata, egr_tkeep));

    matched = '0;
    for (int i = 0; i < MAX_ALTERNATIVES; i++)
      if (candidates[i] && beat_index < record_beats(first + i)
          && beat_matches(record_first_beat(first + i) + beat_index))
        matched[i] = 1'b1;

    if (!packet_failed && matched == '0) begin
      record = first_candidate();
      if (record >= 0 && beat_index < record_beats(record)) begin
        beat = record_first_beat(record) + beat_index;
        fail($sformatf("slot %0d beat %0d: expected tdata %032h tkeep %04h tlast %0d, seen tdata %032h tkeep %04h tlast %0d",
                       slot_current, beat_index, beat_words[beat][127:0], beat_words[beat][143:128],
                       beat_words[beat][144], egr_tdata & byte_mask(egr_tkeep), egr_tkeep, egr_tlast));
      end else begin
        fail($sformatf("slot %0d: packet longer than expected, extra beat %0d", slot_current, beat_index));
      end
      packet_failed = 1'b1;
    end

    if (!packet_failed) begin
      candidates = matched;
      kind = beat_kind(record_first_beat(first_candidate()) + beat_index);
      if (kind == CIPHER_BEAT)
        check_latency();
      if (kind == TAG_BEAT)
        slot_tag[slot_current] = egr_tdata;
      if (kind == ICRC_BEAT)
        slot_icrc[slot_current] = egr_tdata[31:0];
    end

    // Destination QP and PSN are bytes 53 to 55 and 57 to 59
    if (beat_index == 3) begin
      packet_dqp = {egr_tdata[47:40], egr_tdata[55:48], egr_tdata[63:56]};
      packet_psn = {egr_tdata[79:72], egr_tdata[87:80], egr_tdata[95:88]};
    end

    if (egr_tlast)
      finish_packet();
    else
      beat_index++;
  endfunction

  always @(posedge clk) begin
    if (trace && egr_tvalid && egr_tready)
      $display("egress cycle %0d slot %0d beat %0d: %032h %04h %0d", cycle, slot_current, beat_index,
               egr_tdata, egr_tkeep, egr_tlast);
    if (checks_armed && rst_n) begin
      if (egr_tvalid && egr_tready)
        check_beat();
      else if (egr_tvalid && slot_current < slot_limit)
        stall_cycles[current_kind()]++;
    end
  end

  // Stream rules on egress: a stalled beat stays valid and stable

  always @(posedge clk) begin
    if (checks_armed && egress_held && rst_n) begin
      if (!egr_tvalid)
        fail("egr_tvalid fell before egr_tready");
      else if ({egr_tlast, egr_tkeep, egr_tdata} != egress_held_beat)
        fail("egress beat changed while egr_tready was low");
    end
    egress_held = egr_tvalid && !egr_tready && rst_n;
    egress_held_beat = {egr_tlast, egr_tkeep, egr_tdata};
  end

  // Nothing is taken or sent while its domain is in reset

  always @(posedge clk) begin
    if (checks_armed && !rst_n) begin
      if (req_ready)
        fail("req_ready high in core reset");
      if (pay_tready)
        fail("pay_tready high in core reset");
      if (egr_tvalid)
        fail("egr_tvalid high in core reset");
    end
  end

  always @(posedge pclk) begin
    if (checks_armed && !presetn && apb_pready)
      fail("apb_pready high in APB reset");
  end

  // Traffic control

  task automatic release_segment(input int segment);
    request_limit = segment_request(segment + 1);
    payload_limit = segment_payload(segment + 1);
    slot_limit = segment_slot(segment + 1);
  endtask

  task automatic wait_slot(input int slot, input int timeout, input string what);
    int waited;
    waited = 0;
    while (slot_current < slot && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (slot_current < slot)
      fail($sformatf("%s: %0d of %0d packets after %0d cycles", what, slot_current, slot, timeout));
  endtask

  task automatic wait_segment(input int segment, input int timeout);
    wait_slot(segment_slot(segment + 1), timeout, $sformatf("segment %0d", segment));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // APB master. The bus is driven 1 ns after the pclk edge and sampled at the edge, because an
  // assignment that a task makes at an edge reaches the design's flops at that same edge in Verilator.

  task automatic apb_drive_point();
    if ($realtime - pclk_rise_time > APB_DRIVE_NS - 0.0005 && $realtime - pclk_rise_time < APB_DRIVE_NS + 0.0005)
      return;
    if ($realtime - pclk_rise_time > 0.0005 || !pclk)
      @(posedge pclk);
    #(APB_DRIVE_NS);
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    apb_drive_point();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < APB_TIMEOUT);
    if (!apb_pready)
      fail($sformatf("APB access to %03h got no apb_pready", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    if (trace)
      $display("apb %s %03h %08h%s", write ? "write" : "read ", address, write ? data : read_data,
               error ? " refused" : "");
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = draw(0, 0);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("write of %08h to %03h got apb_pslverr", data, address));
  endtask

  task automatic apb_refused(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_transfer(write, address, data, read_data, error);
    if (!error)
      fail($sformatf("%s of %03h was not refused", write ? "write" : "read", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %03h got apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  // Status and error bits cross from the core through synchronizers, so poll for them
  task automatic wait_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                               input int polls);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      apb_read(address, data);
      count++;
    end while ((data & mask) != (value & mask) && count < polls);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %03h reads %08h after %0d polls, expected %08h under mask %08h",
                     address, data, polls, value, mask));
  endtask

  task automatic wait_not_busy();
    wait_register(STATUS_ADDR, 32'h0, BUSY, 200);
  endtask

  task automatic wait_error(input logic [31:0] expected);
    wait_register(ERROR_ADDR, expected, 32'hF, 40);
  endtask

  task automatic clear_errors();
    apb_write(COMMAND_ADDR, CLEAR_ERRORS);
    wait_not_busy();
  endtask

  // Row loads

  task automatic stage_row(input int index);
    logic [575:0] row;
    logic [7:0] mask;
    logic [11:0] addresses [18];
    logic [31:0] values [18];
    int count;
    row = row_words[index];
    mask = row[527:520];
    count = 0;
    if (mask[0])
      for (int i = 0; i < 4; i++) begin
        addresses[count] = KEY_ADDR + 12'(4 * i);
        values[count++] = row[32 * i +: 32];
      end
    if (mask[1])
      for (int i = 4; i < 8; i++) begin
        addresses[count] = KEY_ADDR + 12'(4 * i);
        values[count++] = row[32 * i +: 32];
      end
    if (mask[2])
      for (int i = 0; i < 4; i++) begin
        addresses[count] = HKEY_ADDR + 12'(4 * i);
        values[count++] = row[256 + 32 * i +: 32];
      end
    if (mask[3]) begin
      addresses[count] = ESN_LO_ADDR;
      values[count++] = row[415:384];
      addresses[count] = ESN_HI_ADDR;
      values[count++] = row[447:416];
    end
    if (mask[4]) begin
      addresses[count] = SALT_ADDR;
      values[count++] = row[479:448];
      addresses[count] = QPCFG_ADDR;
      values[count++] = {5'b0, row[506:504], row[503:480]};
    end
    addresses[count] = ROW_QP_ADDR;
    values[count++] = {24'b0, row[519:512]};
    addresses[count] = ROW_MASK_ADDR;
    values[count++] = {27'b0, mask[4:0]};

    // The writes go through one loop whose count is only known at run time.
    // Unrolled, each word got its own copy of the APB transfer in the C++
    // model, which made the bench slow to compile.
    for (int i = 0; i < count; i++)
      apb_write(addresses[i], values[i]);
  endtask

  // The handshake takes several pclk cycles, so the first STATUS read after COMMIT sees BUSY
  task automatic load_row(input int index, input bit wait_commit);
    wait_not_busy();
    stage_row(index);
    apb_write(COMMAND_ADDR, COMMIT);
    if (wait_commit) begin
      apb_expect(STATUS_ADDR, BUSY, BUSY);
      wait_not_busy();
    end
  endtask

  // Resets, always held for exactly the minimum length

  task automatic restart_at(input int segment);
    request_restart = segment_request(segment);
    payload_restart = segment_payload(segment);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    accepted_cycles.delete();
    if (beat_index != 0)
      $display("note %s: core reset cut slot %0d after %0d beats", run_label, slot_current, beat_index);
    beat_index = 0;
    packet_failed = 1'b0;
  endtask

  // Asserts rst_n after delay for 40 ns and moves the streams to segment. With open_segment set the
  // segment is released inside the reset, so that nothing of it can be taken before.
  task automatic core_reset(input int segment, input realtime delay, input bit open_segment);
    restart_at(segment);
    #(delay);
    assert_core_reset();
    slot_current = segment_slot(segment);
    if (open_segment)
      release_segment(segment);
    #(RESET_NS);
    rst_n = 1'b1;
    @(posedge clk);
    request_restart = -1;
    payload_restart = -1;
  endtask

  task automatic expect_request_taken(input int request, input string what);
    int waited;
    waited = 0;
    while (request_next <= request && waited < READY_AFTER_RESET) begin
      @(posedge clk);
      waited++;
    end
    if (request_next <= request)
      fail($sformatf("%s: request %0d not taken within %0d cycles of the release", what, request,
                     READY_AFTER_RESET));
  endtask

  // apb_pready rises in the first pclk cycle after the release as seen through the synchronizer
  task automatic wait_apb_ready();
    int waited;
    waited = 0;
    while (!apb_pready && waited < READY_AFTER_RESET) begin
      @(posedge pclk);
      waited++;
    end
    if (!apb_pready)
      fail($sformatf("apb_pready still low %0d pclk cycles after the APB reset", READY_AFTER_RESET));
  endtask

  // A read of ID is under way when presetn falls. It must end after the reset, either refused
  // or with the right data, and the next access, started as apb_pready rises, must work.
  task automatic apb_reset_with_read(input realtime delay);
    logic [31:0] data;
    logic error;
    fork
      apb_transfer(1'b0, ID_ADDR, 32'h0, data, error);
      begin
        #(delay);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join
    if (!error && data != ID_VALUE)
      fail($sformatf("read of ID across the APB reset gave %08h without apb_pslverr", data));
    wait_apb_ready();
    apb_expect(ID_ADDR, ID_VALUE, '1);
  endtask

  task automatic start_up();
    realtime delay;
    egress_ready_percent = 100;
    foreach (group_switch[i])
      group_switch[i] = -1;

    // Hold both resets 40 ns from the first edge of the slower clock
    @(posedge pclk);
    repeat (4) @(posedge clk);
    repeat (4) @(posedge pclk);
    checks_armed = 1'b1;
    #(RESET_NS - 4 * PCLK_NS + draw(0, 1000) / 1000.0);
    presetn = 1'b1;
    @(posedge pclk);
    wait_apb_ready();

    // The core is still in reset here
    apb_expect(ID_ADDR, ID_VALUE, '1);
    wait_register(STATUS_ADDR, CORE_RESET, BUSY | CORE_RESET, 10);
    delay = draw(0, 1000) / 1000.0;
    #(delay);
    rst_n = 1'b1;
    wait_register(STATUS_ADDR, 32'h0, BUSY | CORE_RESET, 10);
    wait_error(32'h0);
  endtask

  // Runs

  task automatic run_workload();
    int count;
    longint span;
    int packet_cycles;
    load_row(0, 1'b1);
    release_segment(0);
    wait_segment(0, 100000);

    // Leave out the first three packets
    count = packet_end_cycles.size();
    if (count < 8) begin
      fail("too few packets to measure");
      return;
    end
    span = packet_end_cycles[count - 1] - packet_end_cycles[3];
    packet_cycles = int'((span + longint'((count - 4) / 2)) / longint'(count - 4));
    $display("FIGURE packet_cycles %0d", packet_cycles);
    $display("FIGURE round_units %0d", ROUND_UNITS);
    if (packet_cycles * ROUND_UNITS > 3600)
      fail($sformatf("%0d cycles a packet with %0d round units, more than %0d",
                     packet_cycles, ROUND_UNITS, 3600 / ROUND_UNITS));
  endtask

  task automatic run_lengths();
    for (int row = 0; row < 8; row++)
      load_row(row, 1'b1);
    release_segment(0);
    wait_segment(0, 60000);
    repeat (20) @(posedge pclk);
    apb_expect(ERROR_ADDR, 32'h0, 32'hF);

    // Reserved MTU codes
    release_segment(1);
    wait_segment(1, 10000);
    wait_error(MTU_ERROR);
    clear_errors();
    wait_error(32'h0);

    // A 65,536-byte message, then an ESN carry into bits 63:48
    load_row(8, 1'b1);
    load_row(9, 1'b1);
    release_segment(2);
    wait_segment(2, 60000);

    // 65,536 bytes at MTU codes 1 and 2
    load_row(10, 1'b1);
    load_row(11, 1'b1);
    release_segment(3);
    wait_segment(3, 80000);
  endtask

  task automatic register_checks();
    logic [575:0] row;
    logic [31:0] data;
    logic error;
    apb_expect(ID_ADDR, ID_VALUE, '1);
    apb_expect(STATUS_ADDR, 32'h0, 32'h3);
    apb_expect(ERROR_ADDR, 32'h0, 32'hF);
    apb_refused(1'b1, ID_ADDR, 32'h0);
    apb_refused(1'b1, STATUS_ADDR, 32'h3);
    apb_refused(1'b0, 12'h00C, 32'h0);
    apb_refused(1'b1, 12'h01C, 32'h1);
    apb_refused(1'b0, 12'h060, 32'h0);
    apb_refused(1'b1, 12'hFFC, 32'h1);

    // Read-write staging and write-only registers
    apb_write(ROW_QP_ADDR, 32'h0000_00A5);
    apb_write(ROW_MASK_ADDR, 32'h0000_0015);
    apb_write(ESN_LO_ADDR, 32'hDEAD_BEEF);
    apb_write(ESN_HI_ADDR, 32'h0123_4567);
    apb_write(SALT_ADDR, 32'hCAFE_F00D);
    apb_write(QPCFG_ADDR, 32'h0512_3456);
    apb_expect(ROW_QP_ADDR, 32'h0000_00A5, 32'hFF);
    apb_expect(ROW_MASK_ADDR, 32'h0000_0015, 32'h1F);
    apb_expect(ESN_LO_ADDR, 32'hDEAD_BEEF, '1);
    apb_expect(ESN_HI_ADDR, 32'h0123_4567, '1);
    apb_expect(SALT_ADDR, 32'hCAFE_F00D, '1);
    apb_expect(QPCFG_ADDR, 32'h0512_3456, 32'h07FF_FFFF);
    for (int i = 0; i < 8; i++) begin
      apb_write(KEY_ADDR + 12'(4 * i), 32'hFFFF_FFFF);
      apb_expect(KEY_ADDR + 12'(4 * i), 32'h0, '1);
    end
    for (int i = 0; i < 4; i++) begin
      apb_write(HKEY_ADDR + 12'(4 * i), 32'hFFFF_FFFF);
      apb_expect(HKEY_ADDR + 12'(4 * i), 32'h0, '1);
    end
    apb_expect(COMMAND_ADDR, 32'h0, '1);

    // While BUSY, staging writes and a second command are refused and change nothing
    row = row_words[0];
    wait_not_busy();
    stage_row(0);
    apb_write(COMMAND_ADDR, COMMIT);
    apb_refused(1'b1, SALT_ADDR, ~row[479:448]);
    apb_refused(1'b1, COMMAND_ADDR, COMMIT);
    wait_not_busy();
    apb_expect(SALT_ADDR, row[479:448], '1);
    apb_expect(ROW_QP_ADDR, {24'b0, row[519:512]}, 32'hFF);
  endtask

  task automatic run_tlast();
    logic [31:0] data;
    logic error;
    register_checks();
    load_row(1, 1'b1);

    // Early pay_tlast. Writing ERROR does not clear the core's bits.
    release_segment(0);
    wait_segment(0, 10000);
    wait_error(EARLY_TLAST);
    apb_transfer(1'b1, ERROR_ADDR, 32'h7, data, error);
    repeat (10) @(posedge pclk);
    apb_expect(ERROR_ADDR, EARLY_TLAST, 32'hF);
    clear_errors();
    wait_error(32'h0);

    // Late pay_tlast
    release_segment(1);
    wait_segment(1, 10000);
    wait_error(LATE_TLAST);
    clear_errors();
    wait_error(32'h0);

    // Both
    release_segment(2);
    wait_segment(2, 10000);
    wait_error(EARLY_TLAST | LATE_TLAST);
    clear_errors();
    wait_error(32'h0);

    // Late pay_tlast with idle cycles among the dropped beats
    for (int segment = 3; segment < segment_count; segment++) begin
      release_segment(segment);
      wait_segment(segment, 10000);
      wait_error(LATE_TLAST);
      clear_errors();
      wait_error(32'h0);
    end
  endtask

  task automatic run_stalls();
    for (int row = 0; row < 3; row++)
      load_row(row, 1'b1);
    egress_ready_percent = 55;
    payload_gap_percent = 30;
    request_gap_percent = 30;
    release_segment(0);
    wait_segment(0, 60000);
    $display("stall cycles %s: header %0d, ciphertext %0d, tag %0d, ICRC %0d, payload gaps %0d",
             run_label, stall_cycles[HEADER_BEAT], stall_cycles[CIPHER_BEAT], stall_cycles[TAG_BEAT],
             stall_cycles[ICRC_BEAT], payload_gap_cycles);
    if (stall_cycles[HEADER_BEAT] == 0 || stall_cycles[CIPHER_BEAT] == 0
        || stall_cycles[TAG_BEAT] == 0 || stall_cycles[ICRC_BEAT] == 0 || payload_gap_cycles == 0)
      fail("back-pressure missed a part of the packet");
  endtask

  task automatic run_contexts();
    load_row(0, 1'b1);

    // Short packets pile up behind a stopped egress
    egress_hold = 1'b1;
    release_segment(0);
    wait_cycles(600);
    if (!egr_tvalid)
      fail("no packet waiting on the stopped egress");
    egress_hold = 1'b0;
    wait_segment(0, 20000);

    // Stop and start again in bursts
    release_segment(1);
    while (slot_current < segment_slot(2) && !run_over) begin
      egress_hold = 1'b1;
      wait_cycles(150 + draw(0, 100));
      egress_hold = 1'b0;
      wait_cycles(5 + draw(0, 40));
    end
    wait_segment(1, 20000);
  endtask

  task automatic run_rekey();
    int group;
    load_row(0, 1'b1);
    load_row(1, 1'b1);
    egress_ready_percent = 70;
    release_segment(0);

    // Another row and the rekey land while both queue pairs send
    wait_slot(2, 20000, "rekey start");
    load_row(2, 1'b1);
    load_row(3, 1'b0);
    wait_not_busy();
    wait_segment(0, 60000);
    release_segment(1);
    wait_segment(1, 20000);

    group = mark(0);
    if (group_switch[group] < 0 || group_switch[group] >= mark(1))
      fail($sformatf("the rekey did not land during traffic (switch at slot %0d)", group_switch[group]));
    else
      $display("rekey landed at slot %0d", group_switch[group]);

    // CLEAR_ERRORS alone, with the staging registers still holding a committed row
    load_row(4, 1'b1);
    release_segment(2);
    wait_segment(2, 20000);
    wait_error(EARLY_TLAST);
    clear_errors();
    wait_error(32'h0);
    release_segment(3);
    wait_segment(3, 20000);

    // CLEAR_ERRORS after a commit of another queue pair
    load_row(5, 1'b1);
    release_segment(4);
    wait_segment(4, 20000);
    wait_error(LATE_TLAST);
    clear_errors();
    wait_error(32'h0);

    // COMMIT straight after CLEAR_ERRORS
    release_segment(5);
    wait_segment(5, 20000);
    wait_error(EARLY_TLAST);
    clear_errors();
    load_row(6, 1'b1);
    wait_error(32'h0);
    release_segment(6);
    wait_segment(6, 20000);

    // Commits held back by an open lookup
    for (int step = 0; step < 3; step++)
      commit_behind_lookup(7 + step, 7 + 2 * step, 0.5 + step);
  endtask

  // The segment's one request is released lead_cycles clk periods before the COMMAND write
  // takes effect, so that its lookup opens just before the command reaches the core. The
  // commit then waits for the ESN write-back and is carried out more than one pclk cycle after
  // the write. The next segment checks that the row landed.
  task automatic commit_behind_lookup(input int row, input int segment, input real lead_cycles);
    wait_not_busy();
    stage_row(row);
    fork
      apb_write(COMMAND_ADDR, COMMIT);
      begin
        @(posedge apb_penable);
        #(PCLK_NS - APB_DRIVE_NS - lead_cycles * period_ns);
        release_segment(segment);
      end
    join
    wait_not_busy();
    wait_segment(segment, 5000);
    release_segment(segment + 1);
    wait_segment(segment + 1, 5000);
  endtask

  task automatic run_aba();
    load_row(0, 1'b1);
    load_row(1, 1'b1);
    release_segment(0);
    wait_segment(0, 20000);

    // 65,536 bytes at MTU codes 3 and 4
    load_row(2, 1'b1);
    load_row(3, 1'b1);
    release_segment(1);
    wait_segment(1, 80000);
  endtask

  task automatic run_variant();
    load_row(0, 1'b1);
    release_segment(0);
    wait_segment(0, 20000);
    load_row(1, 1'b1);
    release_segment(1);
    wait_segment(1, 20000);
    for (int pair = 0; pair < int'(layout[7]) / 2; pair++) begin
      if (slot_tag[mark(2 * pair)] != slot_tag[mark(2 * pair + 1)])
        fail($sformatf("tags of slots %0d and %0d differ", mark(2 * pair), mark(2 * pair + 1)));
      if (slot_icrc[mark(2 * pair)] != slot_icrc[mark(2 * pair + 1)])
        fail($sformatf("ICRCs of slots %0d and %0d differ", mark(2 * pair), mark(2 * pair + 1)));
    end
  endtask

  // Cut traffic at a random point with the FIFOs partly full
  task automatic wait_mid_traffic();
    wait_slot(3 + draw(0, 3), 20000, "traffic before the reset");
    wait_cycles(draw(0, 200));
  endtask

  task automatic hold_egress_beat();
    int waited;
    egress_hold = 1'b1;
    waited = 0;
    while (!(egr_tvalid && !egr_tready) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!(egr_tvalid && !egr_tready))
      fail("no beat waiting on the stopped egress");
  endtask

  task automatic check_egress_reset();
    @(negedge rst_n);
    #(0.05 * period_ns);
    if (egr_tvalid)
      fail("egr_tvalid still high after rst_n fell");
    while (!rst_n) begin
      @(egr_tvalid or rst_n);
      if (egr_tvalid && !rst_n)
        fail("egr_tvalid rose in core reset");
    end
  endtask

  task automatic run_core_reset();
    realtime phase;
    for (int row = 0; row < 3; row++)
      load_row(row, 1'b1);
    release_segment(0);
    wait_error(EARLY_TLAST);
    wait_mid_traffic();

    // The first request after the reset is offered all through it. Egress is stopped with a beat
    // waiting, and rst_n falls between clk edges, because egr_tvalid must drop with rst_n itself
    // and not at the next edge.
    hold_egress_beat();
    @(posedge clk);
    fork
      core_reset(1, (0.1 + draw(0, 250) / 1000.0) * period_ns, 1'b1);
      check_egress_reset();
    join
    egress_hold = 1'b0;
    expect_request_taken(segment_request(1), "core reset in traffic");
    wait_error(32'h0);
    wait_segment(1, 5000);

    // Rows reloaded with fresh ESNs
    load_row(3, 1'b1);
    load_row(4, 1'b1);
    release_segment(2);
    wait_segment(2, 20000);

    // Reset at eight phases of a cycle with a request waiting
    for (int step = 0; step < 8; step++) begin
      phase = 0.001 + step * period_ns / 8.0;
      @(negedge clk);
      release_segment(3 + step);
      @(posedge clk);
      core_reset(3 + step, phase, 1'b0);
      expect_request_taken(segment_request(3 + step), $sformatf("phase %0d", step));
      wait_segment(3 + step, 5000);
    end

    // A commit in flight is abandoned and flagged
    wait_not_busy();
    stage_row(5);
    apb_write(COMMAND_ADDR, COMMIT);
    core_reset(11, 1.0, 1'b0);
    wait_not_busy();
    wait_error(ABORTED);
    apb_write(ERROR_ADDR, ABORTED);
    apb_expect(ERROR_ADDR, 32'h0, 32'hF);
    release_segment(11);
    wait_segment(11, 10000);

    // Core reset in every clk cycle of a commit's crossing
    commit_sweep(1'b0);
  endtask

  task automatic run_apb_reset();
    logic [575:0] row;
    for (int row_index = 0; row_index < 2; row_index++)
      load_row(row_index, 1'b1);
    row = row_words[1];
    release_segment(0);
    wait_error(EARLY_TLAST);
    wait_mid_traffic();

    // Staging registers and the core's error bits outlive the APB reset
    apb_reset_with_read(draw(0, 5000) / 1000.0);
    apb_expect(ESN_LO_ADDR, row[415:384], '1);
    apb_expect(ESN_HI_ADDR, row[447:416], '1);
    apb_expect(SALT_ADDR, row[479:448], '1);
    apb_expect(QPCFG_ADDR, {5'b0, row[506:504], row[503:480]}, 32'h07FF_FFFF);
    apb_expect(ROW_QP_ADDR, {24'b0, row[519:512]}, 32'hFF);
    apb_expect(ROW_MASK_ADDR, {27'b0, row[524:520]}, 32'h1F);
    wait_error(EARLY_TLAST);

    // Reset at eight phases across the setup and access phases of a read
    for (int step = 0; step < 8; step++)
      apb_reset_with_read(0.3 + step * 2.0 * PCLK_NS / 8.0);

    load_row(2, 1'b1);
    wait_segment(0, 60000);
    release_segment(1);
    wait_segment(1, 20000);
    clear_errors();
    wait_error(32'h0);
  endtask

  task automatic run_both_resets();
    logic [31:0] data;
    logic error;
    realtime core_delay;
    for (int row = 0; row < 3; row++)
      load_row(row, 1'b1);
    release_segment(0);
    wait_error(EARLY_TLAST);
    wait_mid_traffic();

    // Requests, payload and an APB read all wait through both resets
    core_delay = draw(0, 1000) / 1000.0;
    fork
      core_reset(1, core_delay, 1'b1);
      apb_reset_with_read(core_delay + draw(0, 2000) / 1000.0);
    join
    expect_request_taken(segment_request(1), "both resets");
    wait_error(32'h0);
    wait_segment(1, 5000);

    load_row(3, 1'b1);
    load_row(4, 1'b1);
    release_segment(2);
    wait_segment(2, 20000);

    // Both resets in every pclk cycle of a commit's crossing
    commit_sweep(1'b1);
  endtask

  // APB reset in each pclk cycle of a commit's handshake
  task automatic run_command_reset();
    int stayed;
    int switched;
    logic [31:0] data;
    logic error;
    stayed = 0;
    switched = 0;
    for (int offset = 0; offset < segment_count / 2; offset++) begin
      load_row(2 * offset, 1'b1);
      stage_row(2 * offset + 1);
      apb_write(COMMAND_ADDR, COMMIT);
      repeat (offset) @(posedge pclk);
      #(0.2 + draw(0, 4600) / 1000.0);
      presetn = 1'b0;
      #(RESET_NS);
      presetn = 1'b1;

      // The first access after the reset, then the outcome
      wait_apb_ready();
      apb_transfer(1'b0, STATUS_ADDR, 32'h0, data, error);
      if (error)
        fail("first STATUS read after the APB reset got apb_pslverr");
      wait_not_busy();
      apb_expect(ERROR_ADDR, 32'h0, 32'hF);
      release_segment(2 * offset + 1);
      wait_segment(2 * offset + 1, 5000);

      // A replayed commit would rewind the ESN under the second message
      wait_cycles(200);
      release_segment(2 * offset + 2);
      wait_segment(2 * offset + 2, 5000);
      if (group_switch[1 + offset] >= 0)
        switched++;
      else
        stayed++;
    end
    $display("commits cut by an APB reset: %0d landed, %0d did not", switched, stayed);
  endtask

  // Commit sweeps

  // Cycle 0 of a commit is the first clk cycle that starts at or after the COMMIT write, or in pclk
  // cycles the one that the write's access edge starts.

  function automatic longint to_ps(input realtime moment);
    return longint'(moment * 1000.0);
  endfunction

  function automatic longint first_clk_edge_ps(input realtime origin);
    longint period_ps;
    longint count;
    period_ps = to_ps(clk_high_ns + clk_low_ns);
    count = (to_ps(origin) - to_ps(clk_rise_time)) / period_ps;
    if (to_ps(clk_rise_time) + count * period_ps < to_ps(origin))
      count++;
    return to_ps(clk_rise_time) + count * period_ps;
  endfunction

  function automatic int clk_cycle_of(input realtime origin, input realtime moment);
    longint period_ps;
    longint count;
    period_ps = to_ps(clk_high_ns + clk_low_ns);
    count = (to_ps(moment) - first_clk_edge_ps(origin)) / period_ps;
    if (first_clk_edge_ps(origin) + count * period_ps > to_ps(moment))
      count--;
    return int'(count);
  endfunction

  // The offset is widened on its own first. Verilator loses its sign when the sum goes straight
  // into a real division.
  function automatic realtime clk_cycle_start(input realtime origin, input int offset);
    longint start_ps;
    start_ps = offset;
    start_ps = first_clk_edge_ps(origin) + start_ps * to_ps(clk_high_ns + clk_low_ns);
    return start_ps / 1000.0;
  endfunction

  // load_row that also returns the commit's span, from the COMMIT write to the STATUS read that
  // shows BUSY clear, both cycles included
  task automatic timed_load(input int index, input bit in_pclk_cycles, output int span);
    realtime written;
    logic [31:0] data;
    int polls;
    wait_not_busy();
    stage_row(index);
    apb_write(COMMAND_ADDR, COMMIT);
    written = pclk_rise_time;
    polls = 0;
    do begin
      apb_read(STATUS_ADDR, data);
      if (polls == 0 && !data[0])
        fail("BUSY clear in the first STATUS read after COMMIT");
      polls++;
    end while (data[0] && polls < 200);
    if (data[0])
      fail("BUSY still set 200 STATUS reads after COMMIT");

    if (in_pclk_cycles)
      span = int'((pclk_rise_time - written) / PCLK_NS) + 1;
    else
      span = clk_cycle_of(written, pclk_rise_time) + 1;
  endtask

  // Commits a row with the core reset, or both resets, falling at a random point of cycle offset.
  // We read STATUS back to back from the write, through a core reset but never into an APB reset.
  // A read that shows BUSY after the reset fell proves that the reset met the command, and one
  // that shows BUSY clear before it proves that the command had ended.
  task automatic reset_in_commit(input int row, input int segment, input int group, input int offset,
                                 input bit both, output bit landed, output bit aborted);
    realtime written;
    realtime reset_time;
    realtime sampled;
    logic [31:0] data;
    logic refused;
    logic error;
    bit busy_after_reset;
    bit idle_before_reset;
    string where;
    wait_not_busy();
    stage_row(row);

    // The write's access edge comes two pclk edges after this one
    @(posedge pclk);
    written = $realtime + 2.0 * PCLK_NS;
    if (both) begin
      reset_time = written + (offset + (50 + draw(0, 900)) / 1000.0) * PCLK_NS;
      where = $sformatf("both resets in pclk cycle %0d of the commit", offset);
    end else begin
      reset_time = clk_cycle_start(written, offset) + (50 + draw(0, 900)) / 1000.0 * period_ns;
      where = $sformatf("core reset in clk cycle %0d of the commit", offset);
    end

    busy_after_reset = 1'b0;
    idle_before_reset = 1'b0;
    fork
      begin
        apb_transfer(1'b1, COMMAND_ADDR, COMMIT, data, refused);
        do begin
          if (both && $realtime + 2.0 * PCLK_NS >= reset_time)
            break;
          apb_read(STATUS_ADDR, data);
          sampled = pclk_rise_time - PCLK_NS;
          if (data[0] && sampled > reset_time)
            busy_after_reset = 1'b1;
          if (!data[0] && sampled < reset_time)
            idle_before_reset = 1'b1;
        end while (data[0]);

        // First access after the APB reset, unless the COMMIT write itself waited through it
        if (both) begin
          if ($realtime < reset_time + RESET_NS)
            #(reset_time + RESET_NS - $realtime);
          wait_apb_ready();
          apb_transfer(1'b0, STATUS_ADDR, 32'h0, data, error);
          if (error)
            fail({"first STATUS read after ", where, " got apb_pslverr"});
        end
      end
      begin
        #(reset_time - $realtime);
        core_reset(segment, 0.0, 1'b1);
        expect_request_taken(segment_request(segment), where);
      end
      if (both) begin
        #(reset_time - $realtime);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join

    // COMMIT write
    if (refused && (!both || reset_time > written))
      fail({"COMMIT got apb_pslverr with ", where});
    if (both && !refused && reset_time < written - PCLK_NS)
      fail({"COMMIT with its setup phase in the APB reset was not refused, ", where});

    // BUSY and ABORTED
    wait_not_busy();
    apb_read(ERROR_ADDR, data);
    aborted = data[3];
    // A command is in flight until the core's acknowledge reaches the APB side, so a reset after
    // that leaves ABORTED clear and the new row in place. +abort_while_busy holds the bench to the
    // stricter reading (in flight while BUSY is set), which the specification does not take.
    if (abort_while_busy && !both && busy_after_reset && !aborted)
      fail({"ERROR.ABORTED clear after ", where, ", which fell while BUSY was set"});
    if (idle_before_reset && aborted)
      fail({"ERROR.ABORTED set after ", where, ", which fell after BUSY had cleared"});
    if (aborted)
      apb_write(ERROR_ADDR, ABORTED);
    apb_expect(ERROR_ADDR, 32'h0, 32'hF);

    // Old row or new. A replayed commit would rewind the ESN under the second message.
    wait_segment(segment, 5000);
    wait_cycles(200);
    release_segment(segment + 1);
    wait_segment(segment + 1, 5000);
    landed = group_switch[group] == segment_slot(segment);
    if (group_switch[group] == segment_slot(segment + 1))
      fail({"row written after BUSY had cleared, ", where});
    if (!landed && !aborted && !both)
      fail({"commit lost without ERROR.ABORTED, ", where});
    if (!landed && idle_before_reset)
      fail({"commit ended but its row is not in the table, ", where});
    if (landed && refused)
      fail({"refused COMMIT wrote its row, ", where});
    if (trace)
      $display("%s: %s row, ABORTED %0d", where, landed ? "new" : "old", aborted);
  endtask

  // From a few cycles before the COMMIT write to a few after the longest span seen so far
  task automatic commit_sweep(input bit both);
    int first_segment;
    int first_group;
    int first_row;
    int iterations;
    int margin;
    int span;
    int longest;
    int offset;
    int landed_count;
    int aborted_count;
    bit landed;
    bit aborted;
    string unit;
    first_segment = mark(0);
    first_group = mark(1);
    first_row = mark(2);
    iterations = (segment_count - first_segment) / 2;
    if (both) begin
      margin = PCLK_SWEEP_MARGIN;
      unit = "pclk";
    end else begin
      margin = CLK_SWEEP_MARGIN;
      unit = "clk";
    end
    longest = 0;
    landed_count = 0;
    aborted_count = 0;
    offset = -margin;
    for (int iteration = 0; offset < longest + margin && !run_over; iteration++) begin
      if (iteration >= iterations) begin
        fail($sformatf("the sweep needs more than its %0d iterations", iterations));
        break;
      end
      timed_load(first_row + 2 * iteration, both, span);
      if (span > longest)
        longest = span;
      reset_in_commit(first_row + 2 * iteration + 1, first_segment + 2 * iteration, first_group + iteration,
                      offset, both, landed, aborted);
      landed_count += landed;
      aborted_count += aborted;
      offset++;
    end
    $display("%s sweep: commit span %0d %0s cycles, resets in cycles %0d to %0d, %0d commits landed, %0d set ABORTED",
             run_label, longest, unit, -margin, offset - 1, landed_count, aborted_count);
  endtask

  // Sequence

  initial begin : main_sequence
    start_clocks();
    load_vectors();
    start_up();
    case (test_name)
      "workload": run_workload();
      "lengths": run_lengths();
      "tlast": run_tlast();
      "stalls": run_stalls();
      "contexts": run_contexts();
      "rekey": run_rekey();
      "aba": run_aba();
      "variant": run_variant();
      "resets":
        case (reset_mode)
          "core": run_core_reset();
          "apb": run_apb_reset();
          "both": run_both_resets();
          "command": run_command_reset();
          default: fail({"unknown reset mode ", reset_mode});
        endcase
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing more may leave, and every stream must be used up
    egress_hold = 1'b0;
    egress_ready_percent = 100;
    wait_cycles(300);
    if (slot_current != slot_limit)
      fail($sformatf("%0d of %0d packets seen", slot_current, slot_limit));
    if (request_next != request_limit)
      fail($sformatf("%0d of %0d requests taken", request_next, request_limit));
    if (payload_next != payload_limit)
      fail($sformatf("%0d of %0d payload beats taken", payload_next, payload_limit));
    if (accepted_cycles.size() != 0)
      fail($sformatf("%0d payload beats never left as ciphertext", accepted_cycles.size()));
    repeat (10) @(posedge pclk);
    apb_expect(STATUS_ADDR, 32'h0, BUSY | CORE_RESET);
    apb_expect(ERROR_ADDR, 32'h0, 32'hF);
    $display("%s: %0d packets checked, payload to egress in at most %0d cycles", run_label,
             packets_checked, longest_latency);
    end_run();
  end

endmodule
