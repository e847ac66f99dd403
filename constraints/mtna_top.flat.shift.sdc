# TOP CONSTRAINTS
# In shift mode test_clk reaches the partitions' three clock pins through the
# top's root muxes, and the partition ports that the tester would drive become
# inner nets. The partition's shift constraints therefore add no exception to
# the top's own.
source [file dirname [info script]]/mtna_top.shift.sdc
