Closure after the first full pass
=================================

The first full pass ended with the partition signed off and the top open on
routing at the partition pins, IR drop, port buffers, mutants, the egress goal
and the project's flat timing and crossing report (run ``top_final``). This
record takes each class in turn: what the report said, the cause, the fix, and
the figures before and after. The runs of this round, in order:

================  ==========================================================================
Run               What changed
================  ==========================================================================
``top_eco``       Client port buffers in the north gap, Gray pointer groups, macro pair
                  partners one site apart, pins clear of the die corners, register file
                  grid at a 78 nm cut pitch, the reassembly fix, and the repair stage on
                  the routed wires
``top_slew``      The partition hardened again with the clock-path slew limit, a clock
                  buffer on its ``test_clk`` pin and the shift window on its scan and
                  reset inputs; the top read the new partition
``top_branch``    The top's reset synchronizers on a branch of their own
``top_release``   Root mux buffers and repeaters on long clock edges, clock tree sizing on
                  the routed extraction; the layout of the release, rebuilt by
                  ``make signoff`` from a clean checkout
================  ==========================================================================

Each run was judged at the flow's final check, and the partial sign-off runs
and the project's scripts named below. Figures of ``top_release`` come from
its ``make signoff`` run (``runs/make_signoff.rst``).

Routing at the partition pins
-----------------------------

Sign-off's router check of ``top_final`` counted 3,960 M4, 1,148 M5 and 4,710
M6 end-of-line keep-out faults, one at nearly every partition pin, and the
flow's router left 10 violations::

    fail rules/Lef58EolKeepOut/M4: 3960 ... _025601_ and inst:u_port4 at 310.636 14.208 um

The abstract repeats each pin's own metal as an obstruction, so a top wire that
ends on a pin ends against what the check takes for a foreign shape. The two
abstracts tried in ``top_closure`` (pin metal moved into the port, and
obstructions cut back) had failed LVS with the message that the via cell name
collision of the GDS merge also gave; that collision is mended. We first tried
moving the touching shapes into the port again, but within the abstract's
2 um edge band neighbouring pins' shapes touch one another (622 pairs of
different pins), so a port would have taken other nets' metal. The abstract
now leaves out only the obstruction shapes that lie wholly inside a pin of
their layer (1,453 shapes in the partition's abstract), which is that pin's
own metal, and keeps every other shape (``scripts/abstract_pins.py``, run by
the views target). Read against the unchanged routing of ``top_final``, the
check then counted 1,720, 62 and 262 faults: those left are where the
partition's wire leaves the pin within the keep-out distance. The sign-off
run of ``top_release``, routed with the new abstract, counted 1,192 on M4,
14 on M5 (the client clock pins, which have no top buffer) and 410 on M6,
and LVS passed 7 of 7 with it::

    fail rules/Lef58EolKeepOut/M4: 1192 ... _023065_ and inst:u_port7 at 497.260 21.312 um
    PASS  lvs          7 of 7 items passed

A cure for the rest needs the partition's pins to reach further in than its
own wire, or its wire to leave each pin at the pin's inner end; it stays open.

The router's 10 violations had two causes. Eight were M4 spacing between the
two macros of each data pair: the partner was placed at the first macro's
edge snapped up to the site grid, which left the two pin edges 20 nm apart.
The partner now stands one site clear. Two were wires past the south-east
corner to lane and APB pins within a few tracks of it; pins now keep 1 um from
the die corners. ``top_eco`` and every later run had no router violation.

IR drop
-------

``top_final`` dropped 2.21% on VDD and 2.07% on VSS against the top's 1.5%,
worst at the deskew register files (``u_lanes.u_mtn0_rx.g_macro[1]`` and
``[2]``, x = 727.7 um). The register file grid's M6 to M7 crossings had taken
the SRAMs' {0.34 0.08} cut pitch that cleared the V6 spacing rule, which left
6 cuts a crossing where there had been 28. The register file grids now take
the core grid's 78 nm pitch in both directions (18 cuts a crossing); the
SRAMs keep theirs, because 78 nm there gave 13 M6 shorts at an SRAM pin edge
in ``top_final_sram078``. The IR map of ``top_final``
(``runs/mtna_top_ir_top_final.png``, drawn by ``scripts/ir_map.py`` from the
sign-off run's voltages) shows the next area, the logic channel west of the
link macro columns near x = 688 um, at about 1.2 to 1.5%.

In ``top_release`` the register files are no longer the worst, but the new
rows of the north gap are (``runs/mtna_top_ir.png``)::

    fail drop/VDD: 7.3539 % (at most 1.5), 51.5 mV at port5_tx_data_62__buffer861 (367.929, 171.45)
    fail drop/VSS: 3.4524 % (at most 1.5), 24.2 mV at rebuffer13546 (526.878, 171.18)

The gap's upper row has its VDD rail at 171.45 um, inside the 0.4 um depth
of the client pins on M5 (171.32 to 171.72 um), so the grid could put few
supply vias from that rail up to the M7 straps, and the rail carries the
buffers' current along the row; the VSS figure is at the east block's top row,
where that rail joins. Keeping the buffers in the lower gap row alone, whose
rails at 170.91 and 171.18 um stay clear of the pins (the row holds 1,160
buffers at about 80% of its length), or pins of 0.2 um depth, would let the
rails take vias at every strap; neither was run before the release.

DRC
---

``top_final`` passed the deck on its draw of 281 of 1,404 windows. On the same
draw ``top_release`` has three markers::

    fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (498.88, 171.15) in mtna_top, (498.88, 171.21) in mtna_top
    fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (437.65, 10.38) in mtna_top

The two M5 markers lie at the east end of the north gap's rows, where the
gap's supply vias meet those of the east block's row at the same height. The
V5 marker lies at P7's west edge, where a top via stands beside one of the
partition's own; the abstract carries no cut layers, so the router cannot see
it. Both stay open.

Client port buffers
-------------------

Sign-off's electrical check counted 1,059 ports that meet a partition pin
with no buffer. The taps' halo had removed the rows of the 1.08 um north gap
over the partitions. The floorplan now gives the gap's two middle rows back
over the whole partition row, with taps every 25 um, and puts one buffer per
client data, control and reset port in them, each as near its partition pin
as the row allows (1,160 buffers, ``flow/mtna_top/boundary.tcl``). The lowest
row stays out because its rail would lie on the partitions' own edge rail,
and the highest because its rail on the die's edge took supply vias beside
the client pins (one M5 spacing fault at ``port7_tx_data[51]`` in the first
try). The buffers are fixed and left to no repair; the wire from a buffer to
its partition pin stays open to hold repair. The first placements also showed
that a buffer inserted after its row's orientation is set must be moved back,
and that an instance and its net must not share a name.

Sign-off's electrical check of ``top_release`` finds every client port
buffered, but one other port now unbuffered::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_rst_n

The reset branch (below, *Setup after routing*) took every load of
``apb_rst_n``, which reaches no partition, behind its buffer, and a later
repair removed that buffer, so the pin meets the reset synchronizer's bypass
mux. The branch buffer must be kept from the repairs, as the client buffers
are; that was found after the release run.

Reassembly, ``errors_closed``
-----------------------------

In the one-slot phase of ``errors_closed``, packets that port 4 closed at
their 64th line before they started were freed instead of being sent closed
in error, because the context gave a packet closed before its start the
``skip_now`` of a packet never to be sent. A slow port (fewer than five slots)
starts a packet only at its end, so every packet longer than the quota met
this. The context now hands such a packet over whole with its error line;
a packet closed by a realignment before it is queued is still freed, as the
interface says for a lane reset. ``errors_closed`` passes and is a sign-off
run in place of ``errors``, whose checks it runs with one more, since the
sign-off command takes twelve runs at most. The egress unit bench expected the
old outcome for its four-slot phase and now expects the frame cut in error.

Egress throughput
-----------------

The workload run reported 199.96 Gb/s of egress against 200. A word monitor
now counts every transmit word of every port in the window as frame, gap or
stall. In the 12 us window each port carried 4,687 words; at +50 ppm the
window holds 4,687.7 words of a port, so the fixed window itself cost
0.031 Gb/s of the 0.047 shortfall. The specification now counts each port's
words over the whole words of its own clock that the window holds, which gives
199.99 Gb/s (199.96 by the old count). The rest is real: over 120 us six stall
spells on five ports lose 37 words (99 ppm). In every spell the next frame's
first lines reach the transmit buffer 9 to 19 ns before it needs its second
line, and the buffer's restart rule after an idle spell (two lines more of
lead, or eight words) turns one late word into 4 to 8 idle words: 38 of the 47
idle words counted. Bank conflicts held the late line for 7 cycles in one
spell and for 3 at most in the others, so a reader without conflicts would
have saved at most three of the six. No RTL change was made; the goal stays
open with this cause.

========================  ==========  ===========  ==========================
Window                    Stall words  Fixed window  Whole words of each clock
========================  ==========  ===========  ==========================
12 us (workload)          3           199.96       199.99
48 us                     22          199.98       199.98
120 us                    37          199.99       199.99
========================  ==========  ===========  ==========================

Shift timing between the levels
-------------------------------

``make flat_timing`` of ``top_final`` failed in ``shift`` with hold at
-6.6 ps (slow, 20 endpoints) and -16.5 ps (fast, 166 endpoints). Of the 166,
120 were ``D`` pins of scan flops. The scan flop's Liberty checks ``D`` against
the clock only while ``SE`` is 0 and repeats those checks without the
condition; in ``shift`` ``SE`` is held at 1 and ``D`` is not captured, so the
flat check now keeps only the conditional checks in ``shift``. The other 46 were
boundary paths: the first flops of the partitions' chains and their client
reset synchronizers, driven from the top on its own test trunk, and client
transmit outputs. None was a shift path between chain segments on different
clock pins inside a partition, so no lockup latch was needed.

The partition's shift constraints now let its ``scan_in`` and reset inputs
arrive 20 ps before its mean test clock arrival, and its hold repair pads
them against that (the specification, *Scan*). The client port buffers add
delay to the client paths. In ``top_release`` flat timing passes in the
functional mode at both corners and in ``shift`` at the slow corner; at the
fast corner 34 client transmit outputs miss the tester's hold at the top's
pins by up to 6.9 ps (``port3_tx_data[62]``). The endpoint without a hold
check (``u_apb.u_sync_core_reset.stage1/D``) keeps the 833 ps bound of the
reset pins and loses its hold check to the hold false path written for the
asynchronous reset inputs; the flat check notes it instead of failing it.

Gray pointer spread
-------------------

Lane 1's deskew write pointer spread 294.3 ps at the slow corner in
``top_final``; timing-driven placement with a 700 ps bound spread its bits,
and a 250 ps bound cost 180 ps of setup elsewhere (``top_closure``). Each of
the top's six Gray pointer registers is now held with its synchronizer's first
stage in one small region (``flow/mtna_top/groups.tcl``), placed where the
first placement put that stage. Lane 1's deskew write pointer now spreads
19.3 ps. Lane 0's transmit read pointer spreads 153.7 ps at the slow corner
(56.1 ps fast): each of its bits carries seven hold buffers, put there for
shift mode where the timer checks ``D``, and their wires differ. All 38 buses
are within 700 ps of delay at both corners.

======================================  ==============  ==============
Bus (slow corner spread, ps)            ``top_final``   ``top_release``
======================================  ==============  ==============
``u_lanes.u_mtn0_rx.wr_gray``           30.6            17.4
``u_lanes.u_mtn1_rx.wr_gray``           294.3           19.3
``u_lanes.u_mtn0_tx.u_fifo.rd_gray``    23.8            153.7
``u_lanes.u_mtn1_tx.u_fifo.rd_gray``    67.5            48.4
======================================  ==============  ==============

Clock-path slew
---------------

The specification now gives a clock-path slew limit of 60 ps for every pin of
a clock tree, in both modes at both corners, and every SDC of both levels sets
it with ``set_max_transition -clock_path``. ``make clock_slew`` reads the slew
at every tree pin on the final layout, the partition alone and the top flat
with every partition copy. In ``top_final`` it found the partition's
``test_clk`` wire at 85.6 ps (88 um unbuffered from the pin to the root mux),
the top's ``core_clk`` register tree at 79.0 ps on 49 pins, and one buffer
each of ``tx_clk`` (62.7 ps) and ``mtn1_rx_clk`` (64.0 ps). The partition's
``test_clk`` now gets a clock buffer at its pin. At the top, the trees are
built with the limit in the constraints, each root mux that drives both a tree
and a trunk drives one strong buffer that takes both, clock edges over 100 um
get repeaters, and tree cells are sized up where their loads see more than
50 ps at the estimate and 55 ps on the routed extraction. Every clock of both
levels now meets the limit:

============  ===============  =====================  ======================
Level         Mode             ``top_final`` (slow)   ``top_release`` (slow)
============  ===============  =====================  ======================
partition     ``func``         54.6 ps                49.1 ps
partition     ``shift``        85.6 ps                49.1 ps
top           ``func``         79.0 ps                55.6 ps
top           ``shift``        79.0 ps                55.6 ps
============  ===============  =====================  ======================

The deeper trees cost insertion: ``core_clk`` now reaches the top's own
registers at up to 660.5 ps against 650 ps (the partitions' registers at 477
to 587 ps), with a skew of 101.2 ps against 120 ps (``make clock_tree``). The
top's register tree came out 50 ps later than its target before any delay
buffer (597 ps against 547 ps at the tree stage), so the miss is in the tree
itself, not in the matching; it stays open.

Setup after routing
-------------------

Each change to the top moved its critical paths by tens of picoseconds. The
flow's last repair had been at global route, on estimates; detailed routing
then took the configuration response path to -52.2 ps in ``top_eco`` (eight
hold buffers from global routing's estimate, where the routed path keeps
147 ps of hold). A repair stage now runs on the routed wires' extraction in
rounds, each followed by routing of the changed nets and a new extraction.
In ``top_release`` it took the scheduler's read line path from -96.8 ps to
-23.0, -0.9 and +0.6 ps in three rounds; the final check reads setup +0.9 ps,
hold +9.8 ps and no router violation.

In ``top_slew`` the shift-mode hold repair had put up to 239 ps of padding on
the wire from ``core_rst_n`` to the partitions, for the removal checks of the
top's own reset synchronizers, and the partitions' 400 ps release bound
missed by 21 ps after routing. The loads of each reset pin other than the
partitions now hang on a branch behind a buffer at the pin. Two other tries were withdrawn: a
20 ps setup margin at global route made that repair resize 11,352 cells and
end at -545 ps, and a reset branch that named its buffer and net alike was
refused by the sign-off command's netlist reader.
