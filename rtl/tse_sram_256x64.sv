// 256x64 SRAM macro with registered pins and a registered read port
module tse_sram_256x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic         req_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [63:0]  wdata_q;
  logic         read_q;
  logic [63:0]  macro_rdata;
  logic [63:0]  rdata_q;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= we;
    addr_q <= addr;
  end

  // Write data loads only with a write, so it never samples the APB staging
  // registers outside a command, when they may change.
  always_ff @(posedge clk) begin
    if (we) begin
      wdata_q <= wdata;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // Read data register
  // The macro also drives rd_out on a write, so only a read loads rdata_q.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= req_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
