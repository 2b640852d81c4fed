// CRC-32 of up to four 32-bit words of a beat, reflected, without inversion
module tse_icrc (
  input  logic [31:0]  crc_in,
  input  logic [127:0] data,
  input  logic [2:0]   words,
  output logic [31:0]  crc_out
);

  localparam logic [31:0] ICRC_START = 32'hdebb20e3;

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] state;
    state = crc ^ word;
    for (int i = 0; i < 32; i++) begin
      state = {1'b0, state[31:1]} ^ (state[0] ? 32'hedb88320 : 32'h00000000);
    end
    return state;
  endfunction

  // Row j (bits 160j + 159 down to 160j) holds the inputs ({data, crc_in})
  // that are XORed into bit j of the register after the given number of
  // words. Evaluating the serial form directly would leave a chain of 128 XOR
  // levels for synthesis to undo.
  function automatic logic [5119:0] crc_matrix(input int count);
    logic [5119:0] matrix;
    logic [159:0]  unit;
    logic [31:0]   state;
    matrix = '0;
    for (int i = 0; i < 160; i++) begin
      unit = 160'd1 << i;
      state = unit[31:0];
      for (int w = 0; w < count; w++) begin
        state = crc_word(state, unit[32+32*w +: 32]);
      end
      for (int j = 0; j < 32; j++) begin
        matrix[160*j+i] = state[j];
      end
    end
    return matrix;
  endfunction

  logic [31:0] crc_after [1:4];

  for (genvar n = 1; n <= 4; n++) begin : g_words
    localparam logic [5119:0] MATRIX = crc_matrix(n);
    for (genvar j = 0; j < 32; j++) begin : g_bit
      assign crc_after[n][j] = ^(MATRIX[160*j +: 160] & {data, crc_in});
    end
  end

  always_comb begin
    case (words)
      3'd0: crc_out = crc_in;
      3'd1: crc_out = crc_after[1];
      3'd2: crc_out = crc_after[2];
      3'd3: crc_out = crc_after[3];
      default: crc_out = crc_after[4];
    endcase
  end

endmodule
