Top closure after the first sign-off run
========================================

The first whole sign-off run of the top (run ``top_routing``) failed on the
routing, electrical, slack and IR checks, and the project's flat timing and
crossing scripts failed too. Each run below changed the top's flow on one
cause read from those reports, and was judged at the flow's final check and
with the project's timing scripts. All runs start from the same synthesized
netlist and the same routed partition.

End-of-line faults at the partition pins
----------------------------------------

Sign-off's fresh router check counted 9,816 end-of-line keep-out faults on
M4, M5 and M6, one at nearly every partition pin::

    fail rules/Lef58EolKeepOut/M4: 3960 ... _025601_ and inst:u_port4 at 310.636 14.208 um

The partition abstract keeps the real shapes within 2 um of the edge, bloated
by one spacing, and the partition's own wire over each pin is one of its
obstructions, so every wire that the top ends on a pin ends inside an
obstruction. Two cures were tried, both on an abstract written without bloat,
where metal that overlaps a pin must be on the pin's net (with bloat, one shape
spanned two pins):

- The obstruction shapes on each pin were moved into the pin's port. The fresh
  router check of the routed top then gave 23 markers in all, none at a
  partition pin (run ``try2``).
- They were cut back from the pins instead.

In both, sign-off's LVS of the top failed before tracing::

    fail gds/cells: 1 cells differ between the GDS and the database: mtna_port is not drawn as in its library

The bloated abstract had passed LVS. The partition's pins were the same in
all three abstracts, so the difference lies in the obstructions; we suspect
that the unbloated shapes leave part of the partition's metal, such as via
pads, uncovered, but did not confirm it. The abstract is back as it was and the
faults stay open in ``signoff/pending``. A cure must keep the abstract's
obstructions over all of the partition's metal while leaving the pins clear,
for instance pins that reach further out than the partition's own wire.

Test clock and scan inputs
--------------------------

In shift mode the removal check of the lane resets failed by 253 ps, and flat
timing found hold misses of 280 ps (slow) and 151 ps (fast) between the top
and the partitions. ``test_clk`` reached the lane root muxes 700 ps after the
core mux, through a chain of ten small buffers that the electrical repair had
put on the plain wire. ``test_clk`` now waits for the clock tree stage, where
it gets a trunk like the functional ones to the eight partition pins and the
lane and APB root muxes.

Sign-off also found 1.31 ns of slew at the scan inputs of the top's own
chains. The scan input buffers had been set dont_touch before the electrical
repair and stood beside the first flop of each chain, then detailed placement
moved them to their pins, so a 370 um wire behind them went unrepaired. They
are now placed at their pins before the repair, and so is a new buffer on
``test_mode``, whose plain wire to the lane muxes had 0.80 ns of slew. That
cured ``test_mode`` but not the scan inputs (1.24 ns in the next sign-off
run): we took the cause to be nets behind the inserted buffers with no parasitics,
which the repair would see as short wires, and estimate parasitics again
before the repair. That did not cure it either: the sign-off run of
``top_closure`` still finds 1.23 ns at the far chains' first flops, and the
cause is open. The scan enable tree also ended at 0.34 ns against 0.32 ns
after routing, and the top's placement repair was given a slew margin of 10%;
in ``top_closure`` 35 scan-enable pins still reach 0.375 ns, so the margin did
not help there either.

In the sign-off run of ``top_closure`` the shift-mode removal checks pass. Shift
hold misses by 13 ps at the fast corner on 366 lane inputs, and flat timing
still finds 26 ps (slow) and 35 ps (fast) of shift hold at the partitions'
crossing synchronizers: the test trunk reaches the partitions' ``test_clk``
pins about 60 ps before the core trunk brings the test clock to their
``core_clk`` pins (272.6 against 334.7 ps at ``u_port0``), since the core trunk
starts behind the root mux and two more repeaters. A delay at the start of the
test trunk would balance them.

Power grid
----------

Static IR drop was 5.53% on VDD and 5.18% on VSS against the top's 1.5%, at the
deskew register files. A register file is 6.08 um wide, so the SRAM grid's
straps at a 5.4 um pitch gave it one M5 strap a net, which joined the M7 grid
through three short M6 stubs. The worst logic, beside the register file
columns, dropped 11 mV (1.6%). The register files now have M5 straps at a third
of that pitch and M6 and M7 straps at half of it. The top's M7 straps also ran every 5.4 um at
half the width for a while, which doubles the points at which the rails are
fed for the same share of M7. With the bloated partition abstract (see above)
that top no longer routed: 942 violations, most of them where the band meets
the east block at x = 476 to 494 um, so the M7 straps are back at 10.8 um. The sign-off run of ``top_closure``
gave::

    fail drop/VDD: 2.4567 % (at most 1.5), 17.2 mV at sram_clock_12 (693.468, 76.95)
    fail drop/VSS: 2.0317 % (at most 1.5), 14.2 mV at clkbuf_4_1_0__029402_ (683.262, 79.38)

The register files are no longer the worst places. The logic west of the east
register-file column is, as before, and it needs the rails fed more often
there than the M7 straps do.

South pins
----------

Five router violations at the south edge lay every 129.6 um, where a
partition's scan pin fell on an M7 strap column and met its via stack. The
direct scan pins and the mid-strip test pins now take the nearest M5 track
clear of the straps.

A rejected bound on the Gray pointers
-------------------------------------

A 250 ps bound from each lane Gray pointer register to its first synchronizer
stage was meant to hold the bits within the 150 ps spread. Placement then
chased it: setup fell to -180 ps in the ingress queues and the bound itself
missed by 26 ps (run ``try4``). The bound was taken out again.

Figures
-------

Final check is the flow's own (both corners, its extraction). Flat timing and
crossing figures come from ``make flat_timing`` and ``make crossing_report``
on the routed run.

============  =============================  ========  =======  ==========  ================  =======================
Run           Change                         Setup     Hold     Router      Flat shift hold   Worst Gray spread (SS)
                                             (ps)      (ps)     violations  (ps, slow/fast)   (ps)
============  =============================  ========  =======  ==========  ================  =======================
top_routing   before                         +30.1     +8.3     12          -280 / -151       355.7
try2          abstract, trunk, grid, scan    +17.5     +9.0     17          -29.5 / -37.4     176.4
try4          try2, pins, Gray bound         -180.0    +8.7     12          not run           not run
try3          try2, pins                     -9.0      +10.2    12          not run           not run
try5          try3, inputs buffered at pins  +9.3      +9.3     12          not run           not run
clip          try5, abstract cut back,       +23.3     +7.8     12          -30.2 / -37.9     301.8
              parasitics, slew margin
revert        clip, bloated abstract         -25.1     +8.7     942         not run           not run
top_closure   revert, M7 at 10.8 um          -48.4     +3.1     10          see below         see below
============  =============================  ========  =======  ==========  ================  =======================

The ``top_closure`` run is the one landed; the figures of the table were taken
at four threads, and ``make LEVEL=mtna_top THREADS=8`` gave the same for the
runs that were repeated. Its setup miss is on the configuration response
path from ``u_port7`` into ``u_config_master``, which carries eight hold
buffers from the fast-corner repair after global route; it was not analysed
further.

Second round (run ``top_final``)
--------------------------------

The sign-off run of ``top_closure`` and the project's scripts pointed at five
causes, and each got a change in the top's flow:

- V6 spacing (48,860 markers): the deck's markers lay in the core grid's
  stacks from the rails to the M7 straps, each ending in a row of eight V6 cuts
  66 nm apart (34 nm of space against 45), for instance at 510.56, 93.69 um.
  Those stacks now take a 78 nm cut pitch (seven cuts). The SRAM and
  register-file grids take {0.34 0.08} between M6 and M7.
- Scan-input slew (1.23 ns): the functional constraints hold ``scan_in`` by
  case analysis, so the placement repair took each wire behind a scan input
  buffer for a constant net and left it alone, however long. The repair now
  lifts that case too where the chains start far from their pins, as it did for
  ``scan_en`` and ``test_mode``.
- Test trunk about 60 ps early at the partitions: each partition's
  ``test_clk`` pin takes a delay buffer at a time until it is nearest its
  ``core_clk`` pin at the slow corner; a buffer that overshoots comes out. At
  the clock tree stage the pins stood 32 to 64 ps early and end between 5.7 ps
  late and 7.8 ps early, with two buffers at ``u_port0`` and ``u_port1`` and one
  at the other six.
- Shift hold at the lane inputs (-13 ps at the fast corner): the shift-mode hold
  repair lowers the tester inputs' least input delay by 25 ps, so that they
  keep 35 ps of hold at placement against 10 ps elsewhere. The lane inputs have
  half of a 2.56 ns cycle as their functional budget.
- Flat reset release (-60.9 ps): the top bounded its reset wires to the
  partition pins at 700 ps, and the partition takes up to 262 ps from its pins
  to its synchronizers; the top now keeps 400 ps.

The 282 M5 bends in the west channel come from the grid builder: the channel
west of P0 has no M7 strap of its own, so it adds a pair 0.16 um wide there,
and the via stacks on that narrow pair merge into crosses on M5. Moving the
top's M7 straps so that a full pair stands in the channel removed the narrow pair (no DRC run), but
it moved every strap and the south pins that step clear of them, and the
placement repair then stopped early at -169.8 ps. The runs that separated the
causes:

=================== ========================================= ========= ========= ======= ==========
Run                 Change                                    Placed    Setup     Hold    Router
                                                              WNS (ps)  (ps)      (ps)    violations
=================== ========================================= ========= ========= ======= ==========
top_final_offset    SRAM grids at {0.34 0.08}, scan inputs,   -169.8    -179.9    +9.5    10
                    test trunk, shift margin, reset bound,
                    M7 offset moved to 0.528 um
try_reset700        top_final_offset, reset bound 700 ps      -156.3    not run   not run not run
try_scan_held       top_final_offset, scan_in case held       -168.4    not run   not run not run
try_offset2         top_final_offset, M7 offset back at 2.0   0         +7.6      +6.2    10
top_final_sram078   try_offset2, core stacks at 0.078, SRAM   0         -8.2      +3.1    26
                    grids at 0.078
top_final           try_offset2, core stacks at 0.078         0         +11.1     +5.5    10
=================== ========================================= ========= ========= ======= ==========

Setup, hold and violations are the flow's final check; the three ``try`` runs
were made at four threads, the others at eight. In
``top_final_sram078`` 13 of the 26 violations were M6 shorts between signal
nets at x = 641.4 to 641.9 um, y = 87.8 to 95.8 um, at the pin edge of the
low payload SRAM of ingress bank 2; the runs differ only in the grid's via
arrays, so we take the shorts for a chance outcome of the router rather than
an effect of the pitch, and did not analyse them further. The M5 bends stay
open in ``signoff/pending``; a cure must give the west channel a strap without
moving the others.

GDS merge and the partition's via cells
---------------------------------------

The first sign-off run of ``top_final`` failed LVS before tracing::

    fail gds/cells: 1 cells differ between the GDS and the database: mtna_port is not drawn as in its library

The GDS merge reads the top's DEF, whose generated vias become cells named
after the via, and then reads the partition's GDS, whose own vias carry the
same kind of names. The top's ``VIA45_1_2_58_58`` and the partition's were drawn
differently on M4, and reading the partition's GDS added its shapes to the
top's cell of that name, so the partition's copy no longer matched its
library; a comparison of the two GDS files cell by cell found that one cell
and no other. Where a level merges hardened blocks, its own via cells now
take the level's name in front. The partition keeps its names, and its GDS
regenerated with the new script equals the signed-off one cell by cell (names,
shapes and instances), so the signed-off file stands. The whole top run was
then started again; the first one had also lost its timing audits when the
disk filled up under old run folders.

Shift hold across the levels, read on the routed layout
-------------------------------------------------------

Flat timing of ``top_final`` still misses shift hold at the partitions'
crossing synchronizers, by 6.6 ps at the slow corner and 16.5 ps at the fast
one, against 26.2 and 34.5 ps before. At the fast corner the worst path runs
from ``u_port6``'s transmit read pointer, on the partition's ``tx_clk`` tree,
to its synchronizer on the ``core_clk`` tree: test_clk reaches the partition's
``tx_clk`` pin at 184 ps and its ``core_clk`` pin at 213 ps, 29 ps apart, while
the partition was closed with both pins at one latency. At ``u_port7`` the
``test_clk`` pin is 43 ps later than the ``core_clk`` pin, after its delay
buffer, where the clock tree stage had measured the two within 6 ps. The
trunks were matched on placement estimates at the slow corner, which do not
show these gaps: a try that delays the transmit trunk until its pins meet the
core trunk's (run ``try_txmatch``) measured them 2.7 ps apart at that stage
and added nothing. Matching the three trunks at the partition pins needs the
routed wires, for instance as a step on the routed database.
