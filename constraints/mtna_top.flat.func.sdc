# TOP CONSTRAINTS
# Clocks, modes, derates and port budgets come from the top. The top sees each
# partition as a timing model, so the exceptions that the partition makes
# inside itself are added below for every copy.
source [file dirname [info script]]/mtna_top.func.sdc
source [file dirname [info script]]/scan_lockup.func.sdc

set partitions {0 1 2 3 4 5 6 7}
set reset_ports [get_ports {core_rst_n tx_rst_n apb_rst_n port*_rx_rst_n mtn*_rx_rst_n}]

# RESETS
# The top bounds each partition's reset pins by 400 ps and the partition
# bounds the way on to its synchronizers' clear pins by 700 ps. The top's
# bound names hierarchical pins, which end no path in the flat design, so the
# whole release path from the top pin to each clear pin gets the 700 ps
# crossing bound instead. Assertion into the partition registers is covered by
# the top's 833 ps bound from the reset pins.
foreach partition $partitions {
    set_max_delay 700 -ignore_clock_latency -from $reset_ports -to [get_pins u_port${partition}/*/RESETN]
}

# RECEIVE BUFFER CROSSINGS
# Each partition's receive buffer is the only path between its client clock
# and core_clk. It carries Gray pointers, reset flags and storage words read
# under a synchronized pointer, all held to the 700 ps Gray bus bound. The
# partition's transmit buffer crosses between core_clk and tx_clk, which the
# top already bounds for the whole design.
foreach partition $partitions {
    set_max_delay 700 -ignore_clock_latency -from [get_clocks port${partition}_rx_clk] -to [get_clocks core_clk]
    set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port${partition}_rx_clk]
}
# Hold has no meaning between asynchronous clocks.
foreach partition $partitions {
    set_false_path -hold -from [get_clocks port${partition}_rx_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port${partition}_rx_clk]
}

# LOCKUP LATCHES
# Each partition's chains change clock domain through its own lockup latches,
# which join asynchronous clocks in functional mode.
foreach partition $partitions {
    set_max_delay 700 -ignore_clock_latency -through [get_pins u_port${partition}/scan_lockup_*/Q]
    set_false_path -hold -through [get_pins u_port${partition}/scan_lockup_*/Q]
}

# SCAN PORTS
# The partitions' scan_in and scan_out pins are wired straight to the top's
# scan ports, so the top's case value on scan_in and its 833 ps bound to
# scan_out already cover the partitions' chains.
