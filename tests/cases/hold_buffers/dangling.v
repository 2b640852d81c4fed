// A chain of two hold buffers whose last net has no load
module dangling (input clk, input d, output q);
  wire h0, h1, h2;
  HB1xp67_ASAP7_75t_L hold1 (.A(d), .Y(h0));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(h0), .QN(q));
  HB1xp67_ASAP7_75t_L hold2 (.A(d), .Y(h1));
  HB1xp67_ASAP7_75t_L hold3 (.A(h1), .Y(h2));
endmodule
