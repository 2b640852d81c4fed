// One cell of each class and flavour, an SRAM, a filler and a tap
module small_block (input clk, input a, input b, input en, output y, output [63:0] rd);
  wire n1, n2, n3, n4, n5, gclk, zero;
  wire [7:0] addr;
  wire [63:0] wd;
  INVx1_ASAP7_75t_L \u_front.u1  (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R \u_front.u2  (.A(n1), .B(b), .Y(n2));
  HB1xp67_ASAP7_75t_R hold1 (.A(n2), .Y(n3));
  ICGx1_ASAP7_75t_L \u_back.gate  (.CLK(clk), .ENA(en), .SE(zero), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L \u_back.r1  (.CLK(gclk), .D(n3), .QN(n4));
  BUFx2_ASAP7_75t_SL \u_back.u3  (.A(n4), .Y(n5));
  TIELOx1_ASAP7_75t_L tie (.L(zero));
  fakeram_256x64 \u_back.u_sram  (.clk(clk), .we_in(n5), .ce_in(en), .addr_in(addr), .wd_in(wd), .rd_out(rd));
  FILLER_ASAP7_75t_L fill1 ();
  TAPCELL_ASAP7_75t_L tap1 ();
  assign y = n5;
endmodule
