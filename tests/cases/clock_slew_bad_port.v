module mtna_port (core_clk, port_rx_clk, din, dout);
  input core_clk;
  input port_rx_clk;
  input din;
  output dout;

  wire port_clock;
  wire write_bit;
  wire synchronized_bit;
  wire read_bit;

  BUFx4_ASAP7_75t_R port_clock_buffer (.A(port_rx_clk), .Y(port_clock));
  DFFHQNx1_ASAP7_75t_R \u_fifo.wr_gray[0]$_DFF_P_  (.CLK(port_clock), .D(din), .QN(write_bit));
  DFFHQNx1_ASAP7_75t_R \u_fifo.u_sync_wr_gray.stage1[0]$_DFF_P_  (.CLK(core_clk), .D(write_bit), .QN(synchronized_bit));
  DFFHQNx1_ASAP7_75t_R \u_fifo.rd_gray[0]$_DFF_P_  (.CLK(core_clk), .D(synchronized_bit), .QN(read_bit));
  DFFHQNx1_ASAP7_75t_R \u_fifo.rd_gray[1]$_DFF_P_  (.CLK(core_clk), .D(read_bit), .QN(dout));
endmodule
