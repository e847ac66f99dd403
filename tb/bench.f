rtl/mtna_pkg.sv
-y rtl/common
-y rtl/port
-y rtl/top
-y macros
+incdir+tb
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
model/mtna_model_pkg.sv
tb/mtna_clock_gen.sv
tb/mtna_scoreboard.sv
tb/mtna_client_source.sv
tb/mtna_client_sink.sv
tb/mtna_lane_loop.sv
tb/mtna_word_monitor.sv
tb/mtna_gap_monitor.sv
tb/mtna_lane_monitor.sv
tb/mtna_lane_model.sv
tb/mtna_apb_master.sv
tb/mtna_tb.sv
