# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name port_rx_clk -period 2559.7 [get_ports port_rx_clk]
create_clock -name tx_clk -period 2560 [get_ports tx_clk]

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps.
foreach clock {core_clk port_rx_clk tx_clk} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10.0) / 10.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Clock slew moves clock-to-Q and hold by about 0.3 ps a ps, so trees stay far below the library's 320 ps
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Functional mode: the root mux passes port_rx_clk, not test_clk
set_case_analysis 0 [get_ports test_mode]
# Scan flops capture their functional data in this mode
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CLIENT INTERFACE
# The client clock enters at our own pin straight from the top's pin, with no top tree, so the
# client inputs count from the clock at the pin. Hold then pays for our own tree's insertion here,
# where the top cannot buffer the plain wire from its pin to ours.
set client_in [get_ports {rx_data[*] rx_ctrl[*]}]
set_input_delay -clock port_rx_clk -max [expr {0.40 * 2559.7}] $client_in
set_input_delay -clock port_rx_clk -min 0 $client_in

set client_out [get_ports {tx_data[*] tx_ctrl[*]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max [expr {0.40 * 2560}] $client_out
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 $client_out

# BUSES AND CONTROL BAND
# Every bus and control-band signal leaves a register on one side of the
# boundary and enters a register on the other, with no logic in between.
# The path is clock-to-output of the far register, its way out to the pin, the
# channel or band wire, and the way in to our register. Each side gets 60% of
# the period as outside delay, so each keeps 833 - 500 - 25 = 308 ps inside,
# and the two inside parts (616 ps at most) leave 192 ps of the 808 ps for the
# wire between pins. The channels are at most 12 um wide and the band repeater
# flops sit under the partition, so that share is mostly margin.
set boundary_budget [expr {0.60 * 833}]

set bus_in [get_ports {ibus_in_* ebus_in_* grant_valid grant_last ing_credit port_index[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max $boundary_budget $bus_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $bus_in

set bus_out [get_ports {ibus_out_* ebus_out_* nom_valid nom_client[*] egr_credit}]
set_output_delay {*}[at_mean_arrival core_clk] -max $boundary_budget $bus_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $bus_out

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
set reset_ports [get_ports {core_rst_n port_rx_rst_n tx_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $reset_ports -to [get_pins */RESETN]
# Assertion also runs on through the clear arcs of the synchronizers into every
# register of the domain. A reset is held for at least 200 ns, so it only has to
# settle within one cycle of the fastest clock.
set_max_delay 833 -ignore_clock_latency -from $reset_ports
# Hold has no meaning for an asynchronous input, so it is removed.
set_false_path -hold -from $reset_ports

# ELASTIC BUFFER CROSSINGS
# The receive buffer (port_rx_clk to core_clk) and the transmit buffer
# (core_clk to tx_clk) are the only paths between these clocks. They carry
# Gray pointers and reset flags into synchronizers and storage words read
# under a synchronized pointer. All are held to the 700 ps Gray bus bound,
# which the storage words meet easily because a word is read at least two
# read-clock edges after its pointer crosses.
set_max_delay 700 -ignore_clock_latency -from [get_clocks port_rx_clk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_rx_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks, so it is removed on the
# same crossings that carry the bounds above.
set_false_path -hold -from [get_clocks port_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
