create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name port_rx_clk -period 2559.7 [get_ports port_rx_clk]
set_max_transition -clock_path 60 [all_clocks]

# The core clock arrives at its pin with a slow edge, which every clock pin behind it inherits.
set_input_transition 150 [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports port_rx_clk]
