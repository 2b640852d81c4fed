// Three of four cells are SLVT, well over the 25% cap
module slvt_over_limit (input a, input b, output y);
  wire n1, n2, n3;
  NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
endmodule
