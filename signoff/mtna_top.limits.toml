kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "port*_rx_clk"
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "mtn*_rx_clk"
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "port*_rx_data*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "port*_rx_ctrl*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "port*_tx_*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "mtn*_rx_data*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "mtn*_tx_data*"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_ingress_gbps"
min = 200.0

[[goal]]
figure = "bench_egress_gbps"
min = 200.0

[[goal]]
figure = "bench_lane_skew_ns"
min = 60.0

[[goal]]
figure = "bench_deskew_blocks_lost"
max = 0

[[goal]]
figure = "die_area_um2"
max = 132714.0
