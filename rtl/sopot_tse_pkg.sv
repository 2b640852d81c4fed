// Constants shared across the Sopot-TSE RTL and testbench
package sopot_tse_pkg;

  localparam int ROUND_UNITS = 2;

  // Work request fields
  localparam int REQ_QP_LSB = 0;
  localparam int REQ_OPCODE_BIT = 8;
  localparam int REQ_SOLICITED_BIT = 9;
  localparam int REQ_LENGTH_LSB = 16;

  // Header lengths in bytes
  localparam int HEADER_BYTES = 60;
  localparam int HEADER_RETH_BYTES = 76;

  // BTH opcodes
  localparam logic [7:0] OPCODE_SEND_FIRST = 8'h00;
  localparam logic [7:0] OPCODE_SEND_MIDDLE = 8'h01;
  localparam logic [7:0] OPCODE_SEND_LAST = 8'h02;
  localparam logic [7:0] OPCODE_SEND_ONLY = 8'h04;
  localparam logic [7:0] OPCODE_WRITE_FIRST = 8'h06;
  localparam logic [7:0] OPCODE_WRITE_MIDDLE = 8'h07;
  localparam logic [7:0] OPCODE_WRITE_LAST = 8'h08;
  localparam logic [7:0] OPCODE_WRITE_ONLY = 8'h0A;

  // Path MTU codes, 256 << (code - 1) bytes
  localparam logic [2:0] MTU_CODE_256 = 3'd1;
  localparam logic [2:0] MTU_CODE_4096 = 3'd5;

  // APB register map
  localparam logic [31:0] ID_VALUE = 32'h5453_4501;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_ROW_QP = 12'h010;
  localparam logic [11:0] ADDR_ROW_MASK = 12'h014;
  localparam logic [11:0] ADDR_COMMAND = 12'h018;
  localparam logic [11:0] ADDR_KEY0 = 12'h020;
  localparam logic [11:0] ADDR_HKEY0 = 12'h040;
  localparam logic [11:0] ADDR_ESN_LO = 12'h050;
  localparam logic [11:0] ADDR_ESN_HI = 12'h054;
  localparam logic [11:0] ADDR_SALT = 12'h058;
  localparam logic [11:0] ADDR_QPCFG = 12'h05C;

  // ERROR bits
  localparam int ERROR_EARLY_TLAST = 0;
  localparam int ERROR_LATE_TLAST = 1;
  localparam int ERROR_MTU = 2;
  localparam int ERROR_ABORTED = 3;

endpackage
