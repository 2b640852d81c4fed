// A spare cell that has a LEF view and no Liberty view
module spare_cell (input a, output y);
  wire n1;
  INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
  SPAREx1_ASAP7_75t_L spare1 (.A(n1), .Y(y));
endmodule
