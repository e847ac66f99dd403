rtl/mtna_pkg.sv
-y rtl/common
-y rtl/port
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
+define+TX_CLOCK_STOPPED
tests/four_state/mtna_port_tb.sv
