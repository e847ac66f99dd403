create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name port_rx_clk -period 2559.7 [get_ports port_rx_clk]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 10 [all_outputs]
