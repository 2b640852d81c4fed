// AES-256 encryption unit with one round per clock and the key expanded on
// the fly. The first round is computed from the start inputs in the accepting
// cycle, so the ciphertext is ready thirteen edges later and the next block
// can be accepted while it is shown. Four S-boxes beside the sixteen of the
// round derive each round key from the two before it, so every block may
// carry its own key.
module tse_aes_round (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [255:0] start_key,
  input  logic [127:0] start_block,
  output logic         done_valid,
  output logic [127:0] done_block
);

  logic         busy_q;
  logic         ready_q;
  logic         done_q;
  logic [3:0]   round_q;
  logic [127:0] state_q;
  logic [255:0] key_q;

  logic         start_fire;
  logic         last_round;
  logic [127:0] round_in;
  logic [127:0] sub_bytes;
  logic [127:0] shift_rows;
  logic [127:0] mix_columns;
  logic [127:0] round_key;
  logic [127:0] next_key;

  assign start_ready = ready_q;
  assign start_fire = start_valid & start_ready;
  assign last_round = (round_q == 4'd14);

  // Round input
  // The round input is selected by registers alone, so start_valid stays off
  // the round path, and while idle the state register takes a first round of
  // the start inputs in every enabled cycle. ready_q is the inverse of busy_q
  // in a flop of its own, and each of the two selects half of the input mux
  // to keep the select fanout down.
  assign round_in[127:64] = busy_q ? state_q[127:64] : (start_block[127:64] ^ start_key[255:192]);
  assign round_in[63:0] = ready_q ? (start_block[63:0] ^ start_key[191:128]) : state_q[63:0];

  // SubBytes
  for (genvar i = 0; i < 16; i++) begin : g_round_sbox
    tse_aes_sbox u_sbox (
      .in_byte  (round_in[127-8*i -: 8]),
      .out_byte (sub_bytes[127-8*i -: 8])
    );
  end

  // ShiftRows
  for (genvar c = 0; c < 4; c++) begin : g_shift_col
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shift_rows[127-8*(4*c+r) -: 8] = sub_bytes[127-8*(4*((c+r)%4)+r) -: 8];
    end
  end

  // MixColumns
  for (genvar c = 0; c < 4; c++) begin : g_mix_col
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    logic [7:0] twice0;
    logic [7:0] twice1;
    logic [7:0] twice2;
    logic [7:0] twice3;

    assign b0 = shift_rows[127-32*c -: 8];
    assign b1 = shift_rows[119-32*c -: 8];
    assign b2 = shift_rows[111-32*c -: 8];
    assign b3 = shift_rows[103-32*c -: 8];

    assign twice0 = {b0[6:0], 1'b0} ^ (b0[7] ? 8'h1b : 8'h00);
    assign twice1 = {b1[6:0], 1'b0} ^ (b1[7] ? 8'h1b : 8'h00);
    assign twice2 = {b2[6:0], 1'b0} ^ (b2[7] ? 8'h1b : 8'h00);
    assign twice3 = {b3[6:0], 1'b0} ^ (b3[7] ? 8'h1b : 8'h00);

    assign mix_columns[127-32*c -: 8] = twice0 ^ twice1 ^ b1 ^ b2 ^ b3;
    assign mix_columns[119-32*c -: 8] = b0 ^ twice1 ^ twice2 ^ b2 ^ b3;
    assign mix_columns[111-32*c -: 8] = b0 ^ b1 ^ twice2 ^ twice3 ^ b3;
    assign mix_columns[103-32*c -: 8] = twice0 ^ b0 ^ b1 ^ b2 ^ twice3;
  end

  // Key expansion
  logic [31:0] last_word;
  logic [31:0] sub_word_in;
  logic [31:0] sub_word;
  logic [7:0]  rcon;
  logic [31:0] key_temp;
  logic [31:0] key_word0;
  logic [31:0] key_word1;
  logic [31:0] key_word2;
  logic [31:0] key_word3;

  // Even round keys rotate the last word and add the round constant, odd
  // ones only substitute it.
  assign last_word = key_q[31:0];
  assign sub_word_in = round_q[0] ? last_word : {last_word[23:0], last_word[31:24]};

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    tse_aes_sbox u_sbox (
      .in_byte  (sub_word_in[31-8*i -: 8]),
      .out_byte (sub_word[31-8*i -: 8])
    );
  end

  always_comb begin
    case (round_q)
      4'd2: rcon = 8'h01;
      4'd4: rcon = 8'h02;
      4'd6: rcon = 8'h04;
      4'd8: rcon = 8'h08;
      4'd10: rcon = 8'h10;
      4'd12: rcon = 8'h20;
      4'd14: rcon = 8'h40;
      default: rcon = 8'h00;
    endcase
  end

  assign key_temp = sub_word ^ {rcon, 24'h000000};
  assign key_word0 = key_q[255:224] ^ key_temp;
  assign key_word1 = key_q[223:192] ^ key_q[255:224] ^ key_temp;
  assign key_word2 = key_q[191:160] ^ key_q[223:192] ^ key_q[255:224] ^ key_temp;
  assign key_word3 = key_q[159:128] ^ key_q[191:160] ^ key_q[223:192] ^ key_q[255:224] ^ key_temp;
  assign next_key = {key_word0, key_word1, key_word2, key_word3};

  // AddRoundKey
  assign round_key = ready_q ? start_key[127:0] : next_key;

  // Round state
  always_ff @(posedge clk) begin
    if (busy_q && last_round) begin
      state_q <= shift_rows ^ round_key;
    end else begin
      state_q <= mix_columns ^ round_key;
    end
  end

  // Key window
  always_ff @(posedge clk) begin
    if (start_fire) begin
      key_q <= start_key;
    end else begin
      key_q <= {key_q[127:0], next_key};
    end
  end

  // Round count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ready_q <= 1'b1;
      done_q <= 1'b0;
      round_q <= 4'd0;
    end else begin
      done_q <= busy_q & last_round;
      if (start_fire) begin
        busy_q <= 1'b1;
        ready_q <= 1'b0;
        round_q <= 4'd2;
      end else if (busy_q) begin
        busy_q <= ~last_round;
        ready_q <= last_round;
        round_q <= round_q + 4'd1;
      end
    end
  end

  assign done_valid = done_q;
  assign done_block = state_q;

endmodule
