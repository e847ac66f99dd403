rtl/mtna_pkg.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
rtl/common/mtna_sync.sv
rtl/common/mtna_reset_sync.sv
rtl/common/mtna_clock_mux.sv
rtl/common/mtna_async_fifo.sv
rtl/port/mtna_fcs.sv
rtl/port/mtna_rx_buffer.sv
rtl/port/mtna_encoder.sv
rtl/port/mtna_classifier.sv
rtl/port/mtna_policer.sv
rtl/port/mtna_rx_counter.sv
rtl/port/mtna_rx_packer.sv
rtl/port/mtna_port_rx.sv
rtl/port/mtna_stop_ingress.sv
rtl/port/mtna_stop_egress.sv
rtl/port/mtna_wfq.sv
rtl/port/mtna_tx_decoder.sv
rtl/port/mtna_tx_buffer.sv
rtl/port/mtna_port_config.sv
rtl/port/mtna_port.sv
tests/unit/mtna_port_tb.sv
