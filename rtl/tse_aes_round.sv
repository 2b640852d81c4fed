// AES-256 encryption unit with one round per clock and the key expanded on
// the fly. The block arrives with the first round key already added
// (start_state), and the first round is computed from it in the accepting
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
  input  logic [127:0] start_state,
  output logic         done_valid,
  output logic [127:0] done_block
);

  logic         busy_q;
  logic         ready_q;
  logic         done_q;
  logic [3:0]   round_q;
  logic [127:0] state_q;
  logic [127:0] key_q;
  logic [15:0]  byte_busy_q;
  logic [15:0]  key_busy_q;
  logic [15:0]  byte_final_q;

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

  // Byte selects
  // Every byte of the datapath takes its mux selects from its own copies of
  // busy_q and of the last-round flag, one for the round input and one for
  // the round key, to keep each select net small. Each busy copy holds
  // itself, which stops synthesis from merging the copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_busy_q <= '0;
      key_busy_q <= '0;
      byte_final_q <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (start_fire) begin
          byte_busy_q[i] <= 1'b1;
          key_busy_q[i] <= 1'b1;
        end else begin
          if (byte_busy_q[i]) begin
            byte_busy_q[i] <= ~last_round;
          end
          if (key_busy_q[i]) begin
            key_busy_q[i] <= ~last_round;
          end
        end
        byte_final_q[i] <= byte_busy_q[i] && (round_q == 4'd13);
      end
    end
  end

  // Round input
  // The round input is selected by registers alone, so start_valid stays off
  // the round path, and while idle the state register takes a first round of
  // the start inputs in every enabled cycle.
  for (genvar i = 0; i < 16; i++) begin : g_round_in
    assign round_in[8*i +: 8] = byte_busy_q[i] ? state_q[8*i +: 8] : start_state[8*i +: 8];
  end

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
  // Even round keys rotate the last word and add the round constant, odd
  // ones only substitute it. We prepare both sides of the S-box step a cycle
  // ahead: sub_in_q holds the S-box input word, already rotated, and
  // prefix_q holds the XOR of the leading key words with the round constant,
  // so that a round key word is one XOR past the S-boxes. In every idle cycle
  // both follow start_key for round 2, the first one after acceptance.
  logic [31:0]  sub_in_q;
  logic [127:0] prefix_q;
  logic [31:0]  sub_word;
  logic [3:0]   round_next;
  logic [7:0]   rcon_next;
  logic [127:0] lead_next;
  logic [31:0]  last_next;

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    tse_aes_sbox u_sbox (
      .in_byte  (sub_in_q[31-8*i -: 8]),
      .out_byte (sub_word[31-8*i -: 8])
    );
  end

  assign round_next = busy_q ? round_q + 4'd1 : 4'd2;
  assign lead_next = busy_q ? key_q[127:0] : start_key[255:128];

  always_comb begin
    case (round_next)
      4'd2: rcon_next = 8'h01;
      4'd4: rcon_next = 8'h02;
      4'd6: rcon_next = 8'h04;
      4'd8: rcon_next = 8'h08;
      4'd10: rcon_next = 8'h10;
      4'd12: rcon_next = 8'h20;
      4'd14: rcon_next = 8'h40;
      default: rcon_next = 8'h00;
    endcase
  end

  always_ff @(posedge clk) begin
    prefix_q[127:96] <= lead_next[127:96] ^ {rcon_next, 24'h000000};
    prefix_q[95:64] <= lead_next[127:96] ^ lead_next[95:64] ^ {rcon_next, 24'h000000};
    prefix_q[63:32] <= lead_next[127:96] ^ lead_next[95:64] ^ lead_next[63:32] ^ {rcon_next, 24'h000000};
    prefix_q[31:0] <= lead_next[127:96] ^ lead_next[95:64] ^ lead_next[63:32] ^ lead_next[31:0]
                    ^ {rcon_next, 24'h000000};
  end

  assign last_next = busy_q ? next_key[31:0] : start_key[31:0];

  always_ff @(posedge clk) begin
    if (round_next[0]) begin
      sub_in_q <= last_next;
    end else begin
      sub_in_q <= {last_next[23:0], last_next[31:24]};
    end
  end

  assign next_key = prefix_q ^ {4{sub_word}};

  // AddRoundKey and round state
  for (genvar i = 0; i < 16; i++) begin : g_round_key
    assign round_key[8*i +: 8] = key_busy_q[i] ? next_key[8*i +: 8] : start_key[8*i +: 8];

    always_ff @(posedge clk) begin
      if (byte_final_q[i]) begin
        state_q[8*i +: 8] <= shift_rows[8*i +: 8] ^ round_key[8*i +: 8];
      end else begin
        state_q[8*i +: 8] <= mix_columns[8*i +: 8] ^ round_key[8*i +: 8];
      end
    end
  end

  // Last round key
  // The older half of the key window lives in prefix_q, so only the last four
  // words are kept. While idle they follow start_key, so that they hold the
  // key at the accepting edge without start_valid in their selects.
  for (genvar i = 0; i < 16; i++) begin : g_key_window
    always_ff @(posedge clk) begin
      if (key_busy_q[i]) begin
        key_q[8*i +: 8] <= next_key[8*i +: 8];
      end else begin
        key_q[8*i +: 8] <= start_key[8*i +: 8];
      end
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
