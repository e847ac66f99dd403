# LOCKUP LATCHES
# The scan stage adds a lockup latch wherever a chain changes clock domain, so
# this file is read from that stage on, after the level's own constraints.
# In functional mode the chains carry no data, but each latch still joins two
# asynchronous clocks, so its paths get the crossing bound.
set_max_delay 700 -ignore_clock_latency -through [get_pins {scan_lockup_*/Q}]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -through [get_pins {scan_lockup_*/Q}]
