# CLOCKS
create_clock -name test_clk -period 10000 [get_ports test_clk]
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
# Each partition's own root mux takes test_clk in this mode, so the recovered
# client clocks reach no register and are held low
set_case_analysis 0 [get_ports {port*_rx_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit's SRAM and register file views are typical only, so their delays
# carry 10% for the slow and fast corners.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER INTERFACE
# The functional clock pins are blocked at the root muxes, and every other
# input or output is driven or sampled by the tester on test_clk. Each side
# gets 3 ns of the 10 ns shift cycle.
set tester_in [get_ports {port*_rx_data[*] port*_rx_ctrl[*] mtn*_rx_data[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] *_rst_n scan_in[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -max 3000 $tester_in
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $tester_in

set_output_delay {*}[at_mean_arrival test_clk] -max 3000 [all_outputs]
set_output_delay {*}[at_mean_arrival test_clk] -min 0 [all_outputs]
