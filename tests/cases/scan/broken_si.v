// Chain 5 with the SI of its second flop on that flop's own D net
module broken_si (clk, pclk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input pclk;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

 INVx1_ASAP7_75t_L chain0_0_feedback (.A(chain0_0_qn), .Y(chain0_0_d));
 SDFHx1_ASAP7_75t_L chain0_0 (.CLK(pclk), .D(chain0_0_d), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0_qn));
 INVx1_ASAP7_75t_L chain0_1_feedback (.A(chain0_1_qn), .Y(chain0_1_d));
 SDFHx1_ASAP7_75t_L chain0_1 (.CLK(pclk), .D(chain0_1_d), .SE(scan_en), .SI(chain0_0_qn), .QN(chain0_1_qn));
 DLLx1_ASAP7_75t_L lockup (.CLK(pclk), .D(chain0_1_qn), .Q(lockup_q));
 INVx1_ASAP7_75t_L chain0_2_feedback (.A(chain0_2_qn), .Y(chain0_2_d));
 SDFHx1_ASAP7_75t_L chain0_2 (.CLK(clk), .D(chain0_2_d), .SE(scan_en), .SI(lockup_q), .QN(chain0_2_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain0_2_qn), .Y(scan_out[0]));

 INVx1_ASAP7_75t_L chain1_0_feedback (.A(chain1_0_qn), .Y(chain1_0_d));
 SDFHx1_ASAP7_75t_L chain1_0 (.CLK(clk), .D(chain1_0_d), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0_qn));
 INVx1_ASAP7_75t_L chain1_inverter (.A(chain1_0_qn), .Y(chain1_inverted));
 BUFx2_ASAP7_75t_L chain1_buffer (.A(chain1_inverted), .Y(chain1_buffered));
 INVx1_ASAP7_75t_L chain1_1_feedback (.A(chain1_1_qn), .Y(chain1_1_d));
 SDFHx1_ASAP7_75t_L chain1_1 (.CLK(clk), .D(chain1_1_d), .SE(scan_en), .SI(chain1_buffered), .QN(chain1_1_qn));
 INVx1_ASAP7_75t_L chain1_2_feedback (.A(chain1_2_qn), .Y(chain1_2_d));
 SDFHx1_ASAP7_75t_L chain1_2 (.CLK(clk), .D(chain1_2_d), .SE(scan_en), .SI(chain1_1_qn), .QN(chain1_2_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain1_2_qn), .Y(scan_out[1]));

 INVx1_ASAP7_75t_L chain2_0_feedback (.A(chain2_0_qn), .Y(chain2_0_d));
 SDFHx1_ASAP7_75t_L chain2_0 (.CLK(gated_clk), .D(chain2_0_d), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_0_qn));
 INVx1_ASAP7_75t_L chain2_1_feedback (.A(chain2_1_qn), .Y(chain2_1_d));
 SDFHx1_ASAP7_75t_L chain2_1 (.CLK(gated_clk), .D(chain2_1_d), .SE(scan_en), .SI(chain2_0_qn), .QN(chain2_1_qn));
 INVx1_ASAP7_75t_L chain2_2_feedback (.A(chain2_2_qn), .Y(chain2_2_d));
 SDFHx1_ASAP7_75t_L chain2_2 (.CLK(gated_clk), .D(chain2_2_d), .SE(scan_en), .SI(chain2_1_qn), .QN(chain2_2_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(chain2_2_qn), .Y(scan_out[2]));

 INVx1_ASAP7_75t_L chain3_0_feedback (.A(chain3_0_qn), .Y(chain3_0_d));
 SDFHx1_ASAP7_75t_L chain3_0 (.CLK(clk), .D(chain3_0_d), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_0_qn));
 INVx1_ASAP7_75t_L chain3_1_feedback (.A(chain3_1_qn), .Y(chain3_1_d));
 SDFHx1_ASAP7_75t_L chain3_1 (.CLK(clk), .D(chain3_1_d), .SE(scan_en), .SI(chain3_0_qn), .QN(chain3_1_qn));
 INVx1_ASAP7_75t_L chain3_2_feedback (.A(chain3_2_qn), .Y(chain3_2_d));
 SDFHx1_ASAP7_75t_L chain3_2 (.CLK(clk), .D(chain3_2_d), .SE(scan_en), .SI(chain3_1_qn), .QN(chain3_2_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(chain3_2_qn), .Y(scan_out[3]));

 INVx1_ASAP7_75t_L chain4_0_feedback (.A(chain4_0_qn), .Y(chain4_0_d));
 SDFHx1_ASAP7_75t_L chain4_0 (.CLK(clk), .D(chain4_0_d), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_0_qn));
 INVx1_ASAP7_75t_L chain4_1_feedback (.A(chain4_1_qn), .Y(chain4_1_d));
 SDFHx1_ASAP7_75t_L chain4_1 (.CLK(clk), .D(chain4_1_d), .SE(scan_en), .SI(chain4_0_qn), .QN(chain4_1_qn));
 INVx1_ASAP7_75t_L chain4_2_feedback (.A(chain4_2_qn), .Y(chain4_2_d));
 SDFHx1_ASAP7_75t_L chain4_2 (.CLK(clk), .D(chain4_2_d), .SE(scan_en), .SI(chain4_1_qn), .QN(chain4_2_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(chain4_2_qn), .Y(scan_out[4]));

 INVx1_ASAP7_75t_L chain5_0_feedback (.A(chain5_0_qn), .Y(chain5_0_d));
 SDFHx1_ASAP7_75t_L chain5_0 (.CLK(clk), .D(chain5_0_d), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_0_qn));
 INVx1_ASAP7_75t_L chain5_1_feedback (.A(chain5_1_qn), .Y(chain5_1_d));
 SDFHx1_ASAP7_75t_L chain5_1 (.CLK(clk), .D(chain5_1_d), .SE(scan_en), .SI(chain5_1_d), .QN(chain5_1_qn));
 INVx1_ASAP7_75t_L chain5_2_feedback (.A(chain5_2_qn), .Y(chain5_2_d));
 SDFHx1_ASAP7_75t_L chain5_2 (.CLK(clk), .D(chain5_2_d), .SE(scan_en), .SI(chain5_1_qn), .QN(chain5_2_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(chain5_2_qn), .Y(scan_out[5]));

 INVx1_ASAP7_75t_L chain6_0_feedback (.A(chain6_0_qn), .Y(chain6_0_d));
 SDFHx1_ASAP7_75t_L chain6_0 (.CLK(clk), .D(chain6_0_d), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_0_qn));
 INVx1_ASAP7_75t_L chain6_1_feedback (.A(chain6_1_qn), .Y(chain6_1_d));
 SDFHx1_ASAP7_75t_L chain6_1 (.CLK(clk), .D(chain6_1_d), .SE(scan_en), .SI(chain6_0_qn), .QN(chain6_1_qn));
 INVx1_ASAP7_75t_L chain6_2_feedback (.A(chain6_2_qn), .Y(chain6_2_d));
 SDFHx1_ASAP7_75t_L chain6_2 (.CLK(clk), .D(chain6_2_d), .SE(scan_en), .SI(chain6_1_qn), .QN(chain6_2_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_6 (.A(chain6_2_qn), .Y(scan_out[6]));

 INVx1_ASAP7_75t_L chain7_0_feedback (.A(chain7_0_qn), .Y(chain7_0_d));
 SDFHx1_ASAP7_75t_L chain7_0 (.CLK(clk), .D(chain7_0_d), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_0_qn));
 INVx1_ASAP7_75t_L chain7_1_feedback (.A(chain7_1_qn), .Y(chain7_1_d));
 SDFHx1_ASAP7_75t_L chain7_1 (.CLK(clk), .D(chain7_1_d), .SE(scan_en), .SI(chain7_0_qn), .QN(chain7_1_qn));
 INVx1_ASAP7_75t_L chain7_2_feedback (.A(chain7_2_qn), .Y(chain7_2_d));
 SDFHx1_ASAP7_75t_L chain7_2 (.CLK(clk), .D(chain7_2_d), .SE(scan_en), .SI(chain7_1_qn), .QN(chain7_2_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_7 (.A(chain7_2_qn), .Y(scan_out[7]));
endmodule
