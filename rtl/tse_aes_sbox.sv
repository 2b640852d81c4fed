// AES S-box as eight bit columns of its table
module tse_aes_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  // Column k holds bit k of S(x) at bit x. ABC maps this form with less depth
  // and area than a 256-way case statement of the same table.
  localparam logic [255:0] COLUMN0 = 256'h4f1ead396f247a0410bdb210c006eab568ab4bfa8acb7a13b14ede67096c6eed;
  localparam logic [255:0] COLUMN1 = 256'hc870974094ead8a96a450b2ef33486b4e61a4c5e97816f7a7bae007d4c53fc7d;
  localparam logic [255:0] COLUMN2 = 256'hac39b6c0d6ce2efc577d64e03b0c3ffb23a869a2a428c424a16387fb3b48b4c6;
  localparam logic [255:0] COLUMN3 = 256'h4e9ddb76c892fb1be9da849cf6ac6c1b2568ea2effa8527d109020a2193d586a;
  localparam logic [255:0] COLUMN4 = 256'hf210a3aece472e532624b286bc48ecb4f7f17a494ce30f58c2b0f97752b8b11e;
  localparam logic [255:0] COLUMN5 = 256'h54b248130b4f256f7d8dcc4706319e086bc2aa4e0d787aa4f8045f7b6d98dd7f;
  localparam logic [255:0] COLUMN6 = 256'h21e0b833255917823f6bcb91b30db559e4851b3bf3ab2560980a3cc2c2fdb4ff;
  localparam logic [255:0] COLUMN7 = 256'h52379de7b844e3e14cb3770196ca0329e7bac28f866aac825caa2ec7bf977090;

  assign out_byte[0] = COLUMN0[in_byte];
  assign out_byte[1] = COLUMN1[in_byte];
  assign out_byte[2] = COLUMN2[in_byte];
  assign out_byte[3] = COLUMN3[in_byte];
  assign out_byte[4] = COLUMN4[in_byte];
  assign out_byte[5] = COLUMN5[in_byte];
  assign out_byte[6] = COLUMN6[in_byte];
  assign out_byte[7] = COLUMN7[in_byte];

endmodule
