module mtna_port (core_clk, port_rx_clk, din, dout);
  input core_clk;
  input port_rx_clk;
  input din;
  output dout;

  wire write_bit;
  wire synchronized_bit;
  wire read_bit;

  DFFHQNx1_ASAP7_75t_R \u_fifo.wr_gray[0]$_DFF_P_  (.CLK(port_rx_clk), .D(din), .QN(write_bit));
  DFFHQNx1_ASAP7_75t_R \u_fifo.u_sync_wr_gray.stage1[0]$_DFF_P_  (.CLK(core_clk), .D(write_bit), .QN(synchronized_bit));
  DFFHQNx1_ASAP7_75t_R \u_fifo.rd_gray[0]$_DFF_P_  (.CLK(core_clk), .D(synchronized_bit), .QN(read_bit));
  DFFHQNx1_ASAP7_75t_R \u_fifo.rd_gray[1]$_DFF_P_  (.CLK(core_clk), .D(read_bit), .QN(dout));
endmodule
