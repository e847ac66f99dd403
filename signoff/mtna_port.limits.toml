kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "port_rx_clk"
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[goal]]
figure = "die_area_um2"
max = 9728.0
