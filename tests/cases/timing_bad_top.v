module mtna_top (core_clk, port_rx_clk, mtn0_rx_clk, din, dout, stray_out);
  input core_clk;
  input port_rx_clk;
  input mtn0_rx_clk;
  input din;
  output [7:0] dout;
  output stray_out;

  wire gray_0;
  wire gray_1;
  wire settled_0;
  wire settled_1;
  wire slow_net;

  mtna_port u_port0 (.core_clk(core_clk), .port_rx_clk(port_rx_clk), .din(din), .dout(dout[0]));
  mtna_port u_port1 (.core_clk(core_clk), .port_rx_clk(port_rx_clk), .din(din), .dout(dout[1]));
  mtna_port u_port2 (.core_clk(core_clk), .port_rx_clk(port_rx_clk), .din(din), .dout(dout[2]));
  mtna_port u_port3 (.core_clk(core_clk), .port_rx_clk(port_rx_clk), .din(din), .dout(dout[3]));
  mtna_port u_port4 (.core_clk(core_clk), .port_rx_clk(port_rx_clk), .din(din), .dout(dout[4]));
  mtna_port u_port5 (.core_clk(core_clk), .port_rx_clk(port_rx_clk), .din(din), .dout(dout[5]));
  mtna_port u_port6 (.core_clk(core_clk), .port_rx_clk(port_rx_clk), .din(din), .dout(dout[6]));
  mtna_port u_port7 (.core_clk(core_clk), .port_rx_clk(port_rx_clk), .din(din), .dout(dout[7]));

  DFFHQNx1_ASAP7_75t_R \u_skewed.wr_gray[0]$_DFF_P_  (.CLK(mtn0_rx_clk), .D(din), .QN(gray_0));
  DFFHQNx1_ASAP7_75t_R \u_skewed.wr_gray[1]$_DFF_P_  (.CLK(mtn0_rx_clk), .D(din), .QN(gray_1));
  DFFHQNx1_ASAP7_75t_R \u_skewed.u_sync_wr_gray.stage1[0]$_DFF_P_  (.CLK(core_clk), .D(gray_0), .QN(settled_0));
  DFFHQNx1_ASAP7_75t_R \u_skewed.u_sync_wr_gray.stage1[1]$_DFF_P_  (.CLK(core_clk), .D(gray_1), .QN(settled_1));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(core_clk), .D(settled_0), .QN(slow_net));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(core_clk), .D(slow_net), .QN(stray_out));
endmodule
