// Hold buffers ending at each kind of pin, a chain of two, one ordinary buffer
// named by repair and one hold buffer behind an inverter and a buffer
module chains (input clk, input se, input [9:0] d, output q, output [63:0] rd);
  wire h0, h1a, h1b, h2, h3, h8, h9, gclk, qn0, qn1, qn2, l0, n0, n9, n10;
  wire [7:0] addr;
  wire [63:0] wd;
  HB1xp67_ASAP7_75t_L hold1 (.A(d[0]), .Y(h0));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(h0), .QN(qn0));
  HB2xp67_ASAP7_75t_R hold2 (.A(d[1]), .Y(h1a));
  HB4xp67_ASAP7_75t_R hold3 (.A(h1a), .Y(h1b));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(qn0), .SE(se), .SI(h1b), .QN(qn1));
  HB3xp67_ASAP7_75t_L hold4 (.A(d[2]), .Y(h2));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(h2), .SE(se), .GCLK(gclk));
  HB1xp67_ASAP7_75t_L hold5 (.A(d[3]), .Y(h3));
  DLLx1_ASAP7_75t_L latch (.CLK(gclk), .D(h3), .Q(l0));
  BUFx2_ASAP7_75t_L hold6 (.A(d[4]), .Y(q));
  HB1xp67_ASAP7_75t_L hold7 (.A(d[5]), .Y(addr[0]));
  HB1xp67_ASAP7_75t_L hold8 (.A(d[6]), .Y(addr[1]));
  HB1xp67_ASAP7_75t_L hold9 (.A(d[7]), .Y(wd[5]));
  HB1xp67_ASAP7_75t_L hold10 (.A(d[8]), .Y(h8));
  NAND2xp5_ASAP7_75t_L u1 (.A(h8), .B(l0), .Y(n0));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n0), .QN(qn2));
  HB1xp67_ASAP7_75t_L hold11 (.A(d[9]), .Y(h9));
  INVx1_ASAP7_75t_L u2 (.A(h9), .Y(n9));
  BUFx2_ASAP7_75t_L u3 (.A(n9), .Y(n10));
  fakeram_256x64 sram (.clk(clk), .we_in(n10), .ce_in(qn2), .addr_in(addr), .wd_in(wd), .rd_out(rd));
endmodule
