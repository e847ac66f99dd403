# CLOCKS
# The top's root muxes put test_clk on core_clk and tx_clk, and our own mux
# puts it behind port_rx_clk, so all three pins carry the one test clock.
create_clock -name test_clk -period 10000 [get_ports {test_clk core_clk tx_clk}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Clock slew moves clock-to-Q and hold by about 0.3 ps a ps, so trees stay far below the library's 320 ps
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Shift mode: every root mux passes test_clk, and the reset synchronizers pass
# their inputs straight through so that the tester controls each reset
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER INTERFACE
# The functional clock pins are blocked at the root muxes, and every other
# input or output is driven or sampled by the tester on test_clk. Each side
# gets 3 ns of the 10 ns shift cycle.
set tester_in [get_ports {rx_* ibus_in_* ebus_in_* grant_* ing_credit port_index[*] *_rst_n scan_in[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -max 3000 $tester_in
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $tester_in
# At the top these inputs come from the end of another chain segment or from a reset pin, timed on test_clk
# by the top's own trunk. Its arrival there may lead this block's by up to 20 ps (the shift window of the
# specification), so their hold counts from 20 ps earlier.
set boundary_in [get_ports {*_rst_n scan_in[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -min -20 $boundary_in

set_output_delay {*}[at_mean_arrival test_clk] -max 3000 [all_outputs]
set_output_delay {*}[at_mean_arrival test_clk] -min 0 [all_outputs]
