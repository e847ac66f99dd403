# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name tx_clk -period 2560 [get_ports tx_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
foreach port {0 1 2 3 4 5 6 7} {
    create_clock -name port${port}_rx_clk -period 2559.7 [get_ports port${port}_rx_clk]
}
foreach lane {0 1} {
    create_clock -name mtn${lane}_rx_clk -period 2559.7 [get_ports mtn${lane}_rx_clk]
}

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps.
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10.0) / 10.0}] $clock
    set_clock_uncertainty -hold 8 $clock
}

# Clock slew moves clock-to-Q and hold by about 0.3 ps a ps, so trees stay far below the library's 320 ps
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Functional mode: every root mux passes its functional clock, not test_clk
set_case_analysis 0 [get_ports test_mode]
# Scan flops capture their functional data in this mode
set_case_analysis 0 [get_ports scan_en]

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

# CLIENT PORTS
foreach port {0 1 2 3 4 5 6 7} {
    set client_in [get_ports "port${port}_rx_data[*] port${port}_rx_ctrl[*]"]
    set_input_delay {*}[at_mean_arrival port${port}_rx_clk] -max [expr {0.40 * 2559.7}] $client_in
    set_input_delay {*}[at_mean_arrival port${port}_rx_clk] -min 0 $client_in
}

set client_out [get_ports {port*_tx_data[*] port*_tx_ctrl[*]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max [expr {0.40 * 2560}] $client_out
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 $client_out

# MTN LANES
foreach lane {0 1} {
    set lane_in [get_ports "mtn${lane}_rx_data[*]"]
    set_input_delay {*}[at_mean_arrival mtn${lane}_rx_clk] -max [expr {0.50 * 2559.7}] $lane_in
    set_input_delay {*}[at_mean_arrival mtn${lane}_rx_clk] -min 0 $lane_in
}

set lane_out [get_ports {mtn*_tx_data[*]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max [expr {0.50 * 2560}] $lane_out
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 $lane_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}[at_mean_arrival apb_clk] -max 5000 $apb_in
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_in

set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}[at_mean_arrival apb_clk] -max 5000 $apb_out
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_out

# SCAN PORTS
# The chains carry no data while scan_en is 0, so scan_in is held at 0 here and
# its paths are timed in shift mode only
set_case_analysis 0 [get_ports {scan_in[*]}]
# The last flop of each chain still drives scan_out in functional use. Nothing
# reads the pin then, so it only gets a bound of one core period.
set_max_delay 833 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# RESETS
# Reset inputs are asserted asynchronously and released through a synchronizer
# in each domain. The release path to the synchronizers' clear pins gets the
# crossing bound.
set reset_ports [get_ports {core_rst_n tx_rst_n apb_rst_n port*_rx_rst_n mtn*_rx_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $reset_ports -to [get_pins */RESETN]
# Every partition synchronizes its own resets, so the top only bounds the net
# from the pin to each partition. The 700 ps bound holds from the pin to the
# synchronizer inside the partition, so the two levels share it: the partition
# takes up to 262 ps from its reset pins at the slow corner (run
# partition_closure), and the top keeps 400 ps. With 700 ps at both levels the
# flat path from core_rst_n into u_port0 took 761 ps (run top_closure). The
# bound names the reset ports as well as the pins, because the timer ranks an
# exception with -from and -to above the 833 ps one below with -from alone.
set_max_delay 400 -ignore_clock_latency -from $reset_ports -to [get_pins {u_port*/core_rst_n u_port*/tx_rst_n u_port*/port_rx_rst_n}]
# Assertion also runs on through the clear arcs of the synchronizers into every
# register of the domain. A reset is held for at least 200 ns, so it only has to
# settle within one cycle of the fastest clock.
set_max_delay 833 -ignore_clock_latency -from $reset_ports
# Hold has no meaning for an asynchronous input, so it is removed.
set_false_path -hold -from $reset_ports

# CORE AND TRANSMIT CROSSINGS
# The two lane transmit buffers are the only paths between core_clk and
# tx_clk at this level. Gray pointers and reset flags go into synchronizers,
# and storage words are read under a synchronized pointer. All are held to
# the 700 ps Gray bus bound.
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks, so it is removed on the
# crossings that carry the bounds above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# LANE RECEIVE CROSSINGS
# Each deskew buffer is written on its lane clock and read on core_clk. Its
# pointers and reset flags cross in Gray code or through synchronizers, and
# are held to the 700 ps Gray bus bound.
foreach lane {0 1} {
    set_max_delay 700 -ignore_clock_latency -from [get_clocks mtn${lane}_rx_clk] -to [get_clocks core_clk]
    set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mtn${lane}_rx_clk]
}
# Hold has no meaning between asynchronous clocks, so it is removed on the
# crossings that carry the bounds above.
foreach lane {0 1} {
    set_false_path -hold -from [get_clocks mtn${lane}_rx_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mtn${lane}_rx_clk]
}

# APB CROSSING
# The APB slave and the configuration master meet in a request and
# acknowledge handshake, and core reset and init done are synchronized into
# apb_clk. Every path between the two clocks is bounded like a Gray bus.
set_max_delay 700 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold has no meaning between asynchronous clocks, so it is removed on the
# crossings that carry the bounds above.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
