module scan_case (test_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
  input test_clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0_qn;
  wire a1_qn;
  wire a2_qn;
  wire b0_qn;
  wire b1_qn;
  wire b2_qn;
  wire a1_buf;
  wire lockup_q;
  wire tie;

 TIELOx1_ASAP7_75t_R tie_low (.L(tie));
 SDFHx1_ASAP7_75t_R a0 (.CLK(test_clk), .D(tie), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
 SDFHx1_ASAP7_75t_L a1 (.CLK(test_clk), .D(tie), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
 BUFx2_ASAP7_75t_R a1_buffer (.A(a1_qn), .Y(a1_buf));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(test_clk), .D(a1_buf), .Q(lockup_q));
 SDFHx2_ASAP7_75t_SL a2 (.CLK(test_clk), .D(tie), .SE(scan_en), .SI(lockup_q), .QN(a2_qn));
 INVx1_ASAP7_75t_R a2_inverter (.A(a2_qn), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R b0 (.CLK(test_clk), .D(tie), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
 SDFHx1_ASAP7_75t_R b1 (.CLK(test_clk), .D(tie), .SE(tie), .SI(b0_qn), .QN(b1_qn));
 SDFHx1_ASAP7_75t_R b2 (.CLK(test_clk), .D(tie), .SE(scan_en), .SI(b1_qn), .QN(b2_qn));
 BUFx2_ASAP7_75t_R out_buffer (.A(b2_qn), .Y(scan_out[1]));
endmodule
