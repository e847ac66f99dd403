rtl/mtna_pkg.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
rtl/common/mtna_sync.sv
rtl/common/mtna_reset_sync.sv
rtl/common/mtna_async_fifo.sv
rtl/common/mtna_rf_32x46.sv
macros/fakeregfile_32x46.sv
rtl/top/mtna_mtn_tx.sv
rtl/top/mtna_mtn_rx.sv
rtl/top/mtna_deskew.sv
rtl/top/mtna_lane_pair.sv
rtl/top/mtna_top_registers.sv
rtl/top/mtna_apb.sv
rtl/top/mtna_config_master.sv
tests/unit/mtna_lanes_tb.sv
