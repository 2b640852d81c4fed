// A registered inverter with no context file, so no port can be found
module ctx_missing (input clk, input d, output q);
  wire n1, n2;
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L u1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n2), .QN(q));
endmodule
