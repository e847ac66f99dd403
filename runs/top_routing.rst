First route of the top
======================

These runs took ``mtna_top`` past placement for the first time: the designed
clock trunks, global route, detailed route, fill and the GDS merge, with the
routed partition's views. Each change below came from a report of the run
before it.

Clock trunks
------------

The tree builder builds the top's own registers from each root mux. The
partitions' ``core_clk`` and ``tx_clk`` pins are taken off before it runs and
get a balanced binary trunk along the control band: one buffer a node at the
middle of the partition pins below it, repeaters every 60 um, and a driver
under each pin. SRAM clock pins are taken off as well and each gets its own
buffer beside the nearest leaf buffer of its clock's tree. Delay buffers then
go between the root mux and the top's tree until the mean latency of the top's
registers reaches the partition pins' latency plus the partitions' own
insertion (190 ps for ``core_clk``, 103 ps for ``tx_clk``).

Three faults were found on the way:

- Placement repair had cloned the ``tx_clk`` root mux and split its tree, so
  delay buffers moved nothing. The root mux cells are now kept as written.
- SRAM pins hung directly on leaves raised the leaves' slew to 80 ps and put
  the SRAMs 78 ps early; setup after the tree was -165 ps. With a buffer each
  the top met setup after the tree.
- With repeaters every 35 um the trunk took 376 ps to the partition pins;
  every 60 um it takes 343 ps.

Congestion
----------

The first global route had 19 to 24% of the die over capacity, up to 1441%.
We read the congestion report by location and the global route guides of the
worst places:

- Client port buffers stood in the band and the east block, because no rows
  run over the partitions, so every client wire crossed a partition twice.
  Client ports are now wired straight to the partition pins, which buffer
  their own pins.
- The lane buses crossed the macro columns at the east edge, since the lane
  logic could not fit in the 5 um strip east of them; the east block's logic
  next to P7 was pushed into the band by the data macros. The east block now
  has a landing area beside P7 and a lane strip at the east edge.
- East-block logic filled the band under P4 to P7; the band is now held to
  30% by a partial blockage during global placement.
- The partitions' scan wires ran along the band to the middle of the strip;
  their top pins now stand under the partitions.
- The 5 um channels between data macro pairs could not take the macros' pins;
  they are now 7.5 um.

The global router's repair after routing put 98,000 buffers on nearly every
net against crosstalk beside the partitions (RSZ-9976), which no limit asks
for. At the top only placement repairs slew and load.

The first detailed route stopped on 9,859 macro pins without an access point:
with the band at 8.10 um and macros on 0.27 um rows, the M4 and M6 pins of
partitions and SRAMs lay between the top's tracks. The band is now 8.64 um and
macros snap to 2.16 um in y.

================================= ============ ============
Figure                            First        Last
================================= ============ ============
Die over capacity, global route   19 to 24%    mild (no router warning)
Buffers added after global route  98,985       0 (not run)
Setup WNS after global route      n/a          -3 ps
Detailed route violations         stopped      12
Setup WNS, final check            n/a          +30.1 ps
Hold WNS, final check             n/a          +8.3 ps
================================= ============ ============

The final check reads the flow's own extraction with both corners loaded.
Two middle runs show how far the top moves with small changes: with the lane
strip at 15 um the global route put 5% of the die over capacity and setup
reached -845 ps (lane transmit FIFO paths detoured round the east columns),
and with the partition's first abstract, which closed every layer over the
block, the detailed route kept 3,235 violations, 2,654 of them shorts at the
partition pins.

The 12 violations left are listed in the pending list: 8 M4 spacings where
the two macros of a data pair stand 20 nm apart, 2 scan output pins beside
VSS via stacks, and 2 wires past the south-east corner. A run that mended all
three (a 0.1 um gap inside each pair, pins kept clear of the strap columns
and of the corners) came out with 43 violations and -291 ps of setup, because
placement moved throughout, so it was not kept; the mends wait for the next
round of floorplan work.
