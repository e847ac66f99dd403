create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name port0_rx_clk -period 2559.7 [get_ports port_rx_clk]
create_clock -name mtn0_rx_clk -period 2559.7 [get_ports mtn0_rx_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_input_delay 0 -clock port0_rx_clk [get_ports din]
set_output_delay 0 -clock core_clk [get_ports {dout[*]}]

foreach clock {port0_rx_clk mtn0_rx_clk} {
    set_max_delay 700 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
}
