module equiv_bad (clk, test_clk, test_mode, scan_en, scan_in, scan_out, a, b, y);
  input clk;
  input test_clk;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;
  input [1:0] a;
  input [1:0] b;
  output [1:0] y;

  wire d0;
  wire d1;
  wire q0_n;
  wire q1_n;

  // This gate should be AND2x2, as in the RTL
  OR2x2_ASAP7_75t_R g0 (.A(a[0]), .B(b[0]), .Y(d0));
  XOR2x1_ASAP7_75t_R g1 (.A(a[1]), .B(b[1]), .Y(d1));

  SDFHx1_ASAP7_75t_R \y_reg[0] (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in), .QN(q0_n));
  SDFHx1_ASAP7_75t_R \y_reg[1] (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0_n), .QN(q1_n));

  INVx1_ASAP7_75t_R o0 (.A(q0_n), .Y(y[0]));
  INVx1_ASAP7_75t_R o1 (.A(q1_n), .Y(y[1]));
  BUFx2_ASAP7_75t_R o2 (.A(q1_n), .Y(scan_out));
endmodule
