// Four-state power-up and reset check of sopot_tse
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HIGH_NS = 0.470;
  localparam realtime CLK_LOW_NS = 0.471;
  localparam realtime PCLK_HALF_NS = 2.5;
  localparam realtime RESET_NS = 40.0;
  localparam realtime APB_DRIVE_NS = 1.0;
  localparam int CORE_CYCLES = 64;
  localparam int APB_CYCLES = 16;
  localparam int APB_TIMEOUT = 8;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h5453_4501;

  // The ID read starts on the first pclk cycle after the synchronizer
  // releases, which is the earliest transfer the APB side must answer.
  localparam int APB_START_EDGE = 2;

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
  logic egr_tready = 1'b1;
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

  // Clocks
  initial begin
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(PCLK_HALF_NS);
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
    end
  end

  // Reporting
  // The first X of each output is listed and the run goes on, so that one
  // run names every output that needs a reset.
  int core_checked = 0;
  int apb_checked = 0;
  bit read_done = 1'b0;
  string unknown_outputs [$];

  function automatic void fail(string message);
    $display("reset_x: FAIL %s at %0.3f ns", message, $realtime);
    $fatal(1);
  endfunction

  function automatic void check_known(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      foreach (unknown_outputs[i]) begin
        if (unknown_outputs[i] == name) begin
          return;
        end
      end
      unknown_outputs.push_back(name);
      $display("reset_x: X on %s at %0.3f ns", name, $realtime);
    end
  endfunction

  // Resets
  // Both pins are held for exactly the minimum time and released together.
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // Core outputs
  // Checking starts at the first edge after the pin rises, two edges before
  // the synchronizer releases. Outputs are sampled at the rising edge, before
  // the flops update, which is the value a receiver on that clock would take.
  // egr_tkeep qualifies the bytes of a valid beat only, so it may be unknown
  // while egr_tvalid is low.
  always @(posedge clk) begin
    if (rst_n && core_checked < CORE_CYCLES) begin
      check_known("req_ready", req_ready);
      check_known("pay_tready", pay_tready);
      check_known("egr_tvalid", egr_tvalid);
      check_known("egr_tlast", egr_tlast);
      if (egr_tvalid !== 1'b0) begin
        check_known("egr_tkeep", egr_tkeep);
      end
      check_known("scan_out", scan_out);
      core_checked++;
    end
  end

  // APB outputs
  always @(posedge pclk) begin
    if (presetn && apb_checked < APB_CYCLES) begin
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      check_known("apb_prdata", apb_prdata);
      apb_checked++;
    end
  end

  // ID read
  initial begin
    int waited;

    @(posedge presetn);
    repeat (APB_START_EDGE) @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_paddr = ID_ADDR;

    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      fail("ID read got no apb_pready");
    end
    check_known("apb_prdata", apb_prdata);
    check_known("apb_pslverr", apb_pslverr);
    if (apb_pslverr) begin
      fail("ID read got apb_pslverr");
    end
    if (apb_prdata != ID_VALUE) begin
      fail($sformatf("ID read returned %h", apb_prdata));
    end

    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    read_done = 1'b1;
  end

  // End of run
  initial begin
    wait (core_checked == CORE_CYCLES && apb_checked == APB_CYCLES && read_done);
    if (unknown_outputs.size() != 0) begin
      string names;
      foreach (unknown_outputs[i]) begin
        names = {names, " ", unknown_outputs[i]};
      end
      fail({"unknown after reset:", names});
    end
    $display("reset_x: PASS %0d clk and %0d pclk cycles known after reset, ID read %h",
             core_checked, apb_checked, ID_VALUE);
    $finish;
  end

  initial begin
    #(RESET_NS + 10.0 * APB_CYCLES * PCLK_HALF_NS);
    fail("run did not finish");
  end

endmodule
