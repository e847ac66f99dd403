Closure, third round
====================

Run ``top_round2`` left the top open on end-of-line faults at the partition
pins, one V5 spacing marker, the scan enable slew, IR drop at the lane 0
deskew register files, the egress goal, and four of the project's own checks
(one lane clock's skew, one clock tree pin's slew, flat shift hold at one
partition scan input, and the fit of the timing models). This round worked on
the abstract, the repair stage and the top's grid, and tried one RTL change
for the egress goal. The partition's layout did not change: its DEF and
abstract came out byte for byte the same from ``make signoff`` in a fresh
clone as in the working tree.

==================  ===========================================================================
Run                 What changed
==================  ===========================================================================
``top_s14a``        The abstract clears the end-of-line keep-out at each pin's inner end,
                    sides included, and carries the partition's via cuts; the repair stage
                    sizes the scan enable and test mode trees with the case lifted and sizes
                    clock tree cells over every buffer size; M9 straps at 10.8 um
``top_s14b``        The keep-out is cleared on the pin's own track only; the Gray groups take
                    the synchronizers' second stages as well
``top_s14c``        As ``top_s14b`` without the second stages in the groups, which
                    ``make signoff`` built again from a clean checkout
``top_s14d``        No Gray region overlaps another
==================  ===========================================================================

``top_s14a`` had sign-off's electrical, IR and routing checks. ``top_s14c`` had
the own checks and the whole sign-off run of ``make signoff``
(``runs/make_signoff.rst``), and ``top_s14d`` the own checks and sign-off's
layout checks (below). ``top_s14b`` was judged at the flow's final check
only.

End-of-line faults at the partition pins (routing)
--------------------------------------------------

Sign-off's routing check of ``top_round2`` found 246, 50 and 262 end-of-line
keep-out faults on M4, M5 and M6, every one between a top wire and a
partition. For ``ibus_out_line[51]`` of ``u_port7``::

    Lef58EolKeepOut/M4: _023102_ and inst:u_port7 at 497.149 40.320 um

The marker stands at the pin's inner end, 0.517 um inside the partition,
where the partition's own wire turns down to M3. The abstract's obstructions
are bloated by a spacing, and after the cut by the pin's metal a 68 nm piece
was left on the pin's own track right in front of that end
(59.465 to 59.533 um). The top's wire ends on the pin, so the checker takes
the pin's inner end for the end of the top's line, with the obstruction in its
keep-out. In the partition itself nothing stands there. We checked this with
the router's checker on the top's routed DEF of ``top_round2`` and the
abstract as it was, and with only that piece taken out of it: the two markers
at the pin went away.

The abstract script now reads each layer's end-of-line keep-out from the
technology LEF and clears it of obstructions at the inner end of every pin's
metal. A first form also cleared the keep-out's side extensions, which cut
the obstructions over the next track into slivers of minimum width where top
wires ran beside the pins. On the routed DEF of ``top_round2`` the router's
checker found 12 end-of-line faults at partition pins with that form, but also
15 new M6 spacing faults between such slivers and the wires that join
neighbouring partitions, so the sides are left alone. 1,444 pin ends of the
partition are cleared.

========================  ============  ============  ============
Run                       M4            M5            M6
========================  ============  ============  ============
``top_release``           1,192         14            410
``top_round2``            246           50            262
``top_s14c``              8             0             0
========================  ============  ============  ============

Sign-off's routing check of ``top_s14c``::

    fail rules/Lef58EolKeepOut/M4: 8 in .../routing/violations.txt: _023960_ and inst:u_port7 at 438.016 120.948 um, ...

The eight faults left lie at one pin of every partition, ``ibus_in_line[208]``
on the west edge. There the partition's own wire of
``ebus_out_line[217]`` runs on the next track beside the pin's end, and its
obstruction, bloated up to the pin's edge, lies in the keep-out's side
extension, which the script leaves alone.

V5 spacing (DRC)
----------------

The one V5.S marker of ``top_round2`` stood at P7's west edge, where a top via
stood beside a partition via that the abstract did not show. The views target
now writes the via cuts of every net within the 2 um edge band, and the
abstract carries them as obstructions on V1 to V5 (127,146 cuts). The top's
router routed ``top_s14c`` without a violation with them, and the DRC check of
its whole sign-off run found no marker outside a stock block's classes (3 of 4
items passed; the fourth was the pending row, with nothing left under it).

Scan enable slew (electrical)
-----------------------------

The scan enable and test mode nets are constant under the case analysis of
both modes, so the flow's timer read 35 ps at the deskew's scan enable pins,
where sign-off, which reads them with the case lifted, read 0.3225 ns. With
the case lifted on the routed extraction of ``top_round2`` the flow read
328.8 ps on the net of one BUFx2 that drove 38 scan enable pins. The repair
stage now lifts the case on ``scan_en`` and ``test_mode``, walks their buffer
trees and gives each buffer whose loads read over 290 ps the next size, then
sets the case again. In ``top_s14a`` that was one buffer (``rebuffer3320``,
BUFx2 to BUFx3), in ``top_s14c`` one (``rebuffer2257``, BUFx3 to BUFx4).
Sign-off's electrical check of ``top_s14a`` passed with 13 of 14 items, the
fourteenth being the pending row that had nothing left under it.

Clock tree slew
---------------

The pin at 61.4 ps in ``top_round2`` (``clkbuf_2_0_0__029403_/A``) was driven
over 89 um by a BUFx6f that the placement repair had put on the tree wire.
The tree sizing found no BUFx6f in its list of sizes and passed it over. The
list now holds every buffer size from BUFx2 to BUFx24. ``make clock_slew`` of
``top_s14c`` passes in both modes at both corners, at worst 52.7 ps at the top
and 49.1 ps in the partitions.

IR drop
-------

In ``top_round2`` the lane 0 register file column, midway between two M9 VDD
straps 21.6 um apart, dropped 2.08%, and the lane 1 column under a strap
1.14%. The M9 straps now come every 10.8 um, as M7 and M8 do. Sign-off's IR
check of ``top_s14a``::

    fail drop/VDD: 1.6579 % (at most 1.5), 11.6 mV at clkbuf_leaf_299__029403_ (732.51, 128.79)

VSS passed at 1.48%. The register files now drop 1.34% at worst. The worst
VDD points of ``top_s14a`` are the ends of two short row pieces, one between
the two lanes' register file columns (731.9 to 738.5 um, 6.8 um wide) and one
beside the queue descriptors' register file (749.0 um). Neither channel is
wider than the strap pitch, so neither has a strap pair of its own, and their
rails draw from straps several microns away. In ``top_s14c``, from the same
grid, the cells there drew less, and both rails passed: the lane 0 register
file at 1.34% was the worst VDD point, and VSS reached 1.22%. The margin
therefore rests on where placement puts those cells. A strap pair in every
channel that has room for one is the next step; it was not run.

==================  =========  =========
Run                 VDD        VSS
==================  =========  =========
``top_release``     7.35%      3.45%
``top_round2``      2.08%      2.00%
``top_s14a``        1.66%      1.48%
``top_s14c``        1.34%      1.22%
``top_s14d``        1.38%      1.44%
==================  =========  =========

``top_s14d``'s worst points are clock leaf buffers beside the queue
descriptors' register file (751.8, 41.3 um on VDD and 749.5, 37.8 um on VSS),
the second of the two narrow channels above.

Gray synchronizer stages (review item CR-11)
--------------------------------------------

``top_s14b`` put each synchronizer's second stage into its Gray pointer's
group as well, so that both stages stay together. Global routing then read
-498 ps of setup after 6,403 hold buffers at 1,077 endpoints, and the final
check failed at -612 ps, on a scheduler path with two BUFx2 on detoured wires
of 146 and 343 ps. ``top_s14c``, the same scripts without that change, met
setup by +26.0 ps. The change was taken back, and CR-11 stays open.

Overlapping Gray regions (placement)
------------------------------------

Sign-off's placement check of ``top_s14c`` failed::

    fail legal: check_placement: region placement (4): u_lanes.u_mtn1_tx.u_fifo.rd_gray[0]$_SDFFE_PP0P_, u_lanes.u_mtn1_tx.u_fifo.rd_gray[1]$_SDFFE_PP0P_ and 2 more

The regions of the two lanes' transmit read pointers, each moved to the
nearest free place on rows, shared four rows (83.97 to 85.05 um), and four
bits of lane 1's pointer stood inside lane 0's region. The group script now
keeps a list of the regions it has made and places each new one where it
overlaps none, trying the wanted place and the places beside each region
already made. In ``top_s14d`` lane 1's region lies below lane 0's (80.46 to
83.97 um), and the flow's final check reads +31.3 ps of setup and +10.5 ps of
hold.

Sign-off's layout checks of ``top_s14d``
----------------------------------------

``signoff run`` with ``--only`` on every check that reads the top's layout or
its netlist (the bench, coverage, mutants, RTL checks and the SDC audits were
left out, since the RTL and constraints did not change from ``top_s14c``)::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        15 of 15 items passed
    PASS  macros       27 of 27 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row mtna_top:ir: remove the row
    PASS  gatesim      24 of 24 items passed
    OPEN  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M4: 8 in .../routing/violations.txt: _023960_ and inst:u_port7 at 438.016 120.948 um, ...
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row mtna_top:drc: remove the row

Setup +48.0 ps and hold +10.3 ps over both modes and the three corners,
461.1 mW, IR drop 1.38% on VDD and 1.44% on VSS. The IR and DRC rows are gone
from the pending list. With the groups fix every layout check passes but
routing's eight end-of-line faults.

Egress goal
-----------

A change to the partition's transmit buffer kept its stream for four idle
words after a frame's gap, so that a frame up to four words late started on
two lines rather than after the restart lead. The bench read 200.01 Gb/s of
egress at 12, 48 and 120 us, and all twelve runs passed. The review of the
change found a frame, within the egress reader's documented bound, that it
cuts with an error word where the buffer as built sends it whole (CR-14 in
the design review), and a narrower form of the same hole in the buffer as
built (CR-15). The change was not taken; the verification notes give the four
rules that were measured. The egress goal stays open at 199.99 Gb/s.

Own checks
----------

=========================  ===============================================  ===============================================
Check                      ``top_s14c``                                     ``top_s14d``
=========================  ===============================================  ===============================================
``make crossing_report``   38 of 38 pass, worst spread 56.5 ps              38 of 38 pass, worst spread 61.4 ps
``make clock_slew``        pass, 52.7 ps at worst                           pass, 54.0 ps at worst
``make clock_tree``        fails: core_clk skew 162.2 ps (410.8 to          passes: core_clk 471.3 to 618.2 ps, skew
                           648.5 ps); mtn1_rx_clk 30.7 ps                   63.7 ps; mtn1_rx_clk 55.9 ps
``make flat_timing``       fails in shift: -10.3 ps (slow), -9.8 ps         fails in shift at the fast corner: -0.6 ps
                           (fast) at a partition chain head                 at 2 client outputs (port1_tx_data[62])
=========================  ===============================================  ===============================================

The functional mode of flat timing passes at both corners in both runs. In
``top_s14c`` the failing endpoint,
``u_port5/u_rx.u_buffer.u_fifo.storage[21][1]/SI``, heads a partition chain
that the top drives from its ``scan_in[63]`` pin through two buffers. The
launch counts from the top's mean test clock arrival (297.9 ps at the fast
corner), while the flop takes the test clock through the partition's
``test_clk`` pin, which the trunk matching left 10.6 ps later than the
partition's ``core_clk`` pin, one delay buffer being about 25 ps. The top's
own view, with the partition's timing model, read that input's hold as met
with the repair stage's 10 ps of margin. In ``top_s14d`` that endpoint passes,
and two client transmit outputs miss by 0.6 ps, as 33 to 34 of them did in
``top_release`` and ``top_channel``: where the flop that drives a client output
is clocked early against the top's mean arrival, the short path to the pin
misses the tester's hold. Both misses move with the layout, since the tree's
arrivals do.
