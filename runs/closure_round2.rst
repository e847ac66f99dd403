Closure, second round
=====================

The release run ``top_release`` left the top open on IR drop at the north gap,
end-of-line faults at the partition pins, three DRC markers, one unbuffered
port, the egress goal, and four of the project's own checks (core_clk
insertion, one Gray bus, flat shift hold on 34 client outputs, and the fit of
the timing models). This round worked on the layout items. The partition did
not change: its layout is that of ``partition_release``, its GDS, DEF and
views stayed byte for byte the same through this round's flow changes, and a
whole sign-off run of it in this round passed again (SIGNOFF PASS, 28 checks).

==================  ===========================================================================
Run                 What changed
==================  ===========================================================================
``top_rows``        One north gap row joined to the east block's row; Gray regions kept on
                    rows; an abstract whose ports took the pin net's metal on every layer;
                    a clock buffer list without BUFx4; a shift hold margin on client outputs
``top_gap``         The abstract's ports take only the metal that continues a pin on its own
                    layer; the clock buffer list as before
``top_pointer``     No shift hold margin on the client outputs; Gray regions at the pointers
``top_lanes``       The lanes' write pointer regions among their lane clock's registers
``top_channel``     An M7 strap pair in the logic channel west of the link macros
``top_shift``       A shift-hold pass in the repair stage after the functional one; 20% slew
                    margin at placement
``top_round2``      The shift-hold pass ahead of the functional one
``top_round3``      The functional pass repairs slew on the routed extraction with the case
                    analysis of the scan enable and test mode lifted; taken back, and
                    ``top_round2`` built again from the same scripts
==================  ===========================================================================

Each run was judged at the flow's final check, and from ``top_gap`` on by the
project's clock tree script and, where the tables below name them, its
crossing report and flat timing. ``top_channel`` and the
first build of ``top_round2`` had sign-off runs that were stopped after their
first checks, once those had shown the next fault; the second build of
``top_round2``, equal to the first, had a whole one.

North gap and east block rows (IR)
----------------------------------

Sign-off's IR check of ``top_release``::

    fail drop/VDD: 7.3539 % (at most 1.5), 51.5 mV at port5_tx_data_62__buffer861 (367.929, 171.45)
    fail drop/VSS: 3.4524 % (at most 1.5), 24.2 mV at rebuffer13546 (526.878, 171.18)

Two causes. The gap's upper row had its VDD rail at 171.45 um under the client
pins, so the grid found room for supply stacks at only a few of the 46 M7
straps over the partitions. And where the gap's rows met the east block's rows
end to end at 498.69 um, the grid gave the east rows' rails (170.91, 171.18 and
171.45 um) M1 and M2 shapes but no M1 to M2 via array, so the cells from 498.7
to 527.3 um drew their current along the M1 rail from the west. The gap now
has one row, 170.91 to 171.18 um, whose rails take a stack at every strap, and
that row runs on into the east block's row at the same height, which the
floorplan replaces. Its via arrays now span the whole row (0.016 to
527.294 um). The buffers take 75% of the row over each partition and stand at
most 0.36 um from their pins. Tap cells go every 25 um over the partitions,
and the end cells of the dropped row pieces at the west end go with them (their
leftover end cells stopped placement once, DPL-0033, in ``top_rows``).

Under those spots the release's voltages showed 2.43% on VDD in the logic
channel west of the link macros (690, 160 um). That 13 um channel had one M7
strap of each net, at its two edges, since the others of the 10.8 um pitch fall
on the macros' halos. The grid script now finds channels between macro columns
wider than the strap pitch and puts a pair in the middle (one channel, pair at
687.49 um).

=========================  =====================  ====================  ====================
Point                      ``top_release``        ``top_channel``       ``top_round2``
=========================  =====================  ====================  ====================
North gap                  7.35% VDD              0.35% VSS             0.34% VSS
East block top rows        3.45% VSS              0.08% VSS             0.08% VSS
Channel at 690 um          2.43% VDD              0.90% VDD             0.97% VDD
Worst, VDD                 7.35%                  2.08% (register file  2.08% (register file
                                                  ``g_macro[2]``)       ``g_macro[2]``)
Worst, VSS                 3.45%                  2.00% (register file  2.00% (register file
                                                  ``g_macro[1]``)       ``g_macro[1]``)
=========================  =====================  ====================  ====================

What is left is at the lane 0 deskew register files (727.7 um), each drawing
the specification's 1 mW through its own macro grid: 31 of 203,187 pins over
1.5% on VDD and 1 on VSS, all at those macros (``runs/mtna_top_ir.png``,
``make ir_map`` from the sign-off run of ``top_round2``). That is open.

Gray pointer regions
--------------------

The regions were centred where the first placement put each bus's first
synchronizer stages. With the new floorplan the first placement drew both lane
write pointers' stages to the channel at 603 um, partly over a macro's halo,
and the legalizer refused the region (utilization 122%). Each region now moves
to the nearest place that lies wholly on rows. It then legalized, but the
lane clocks had to reach their write pointers 130 to 170 um west of the lanes:

=========================  ===============  ===============  ===============  ===============
Clock (slow corner)        ``top_release``  ``top_gap``      ``top_pointer``  ``top_lanes``
=========================  ===============  ===============  ===============  ===============
``mtn0_rx_clk`` insertion  240.3 ps         471.2 ps         355.1 ps         195.5 ps
``mtn1_rx_clk`` insertion  317.7 ps         331.1 ps         454.0 ps         309.1 ps
Limit                      380 ps           380 ps           380 ps           380 ps
=========================  ===============  ===============  ===============  ===============

A lane's write pointer region now stands among the other registers of its lane
clock; the pointers on core_clk and tx_clk, whose trees span the strip, keep
their first placement. The review of this round found that the lane pointers'
first synchronizer stages now sit up to 198 um from their second stages
(``doc/design_review.rst``, CR-11), which shortens their settling time.

Abstract at the partition pins (routing)
----------------------------------------

The release's abstract still counted as an obstruction any piece of a pin's own
metal that reached past the pin, such as a via enclosure 7 nm beyond its inner
end, and 1,616 end-of-line faults remained. The views target now writes each
pin net's metal within the 2 um edge band from the routed partition, and the
abstract's port takes the part that continues the pin on its own layer; the
obstructions are cut back by it, and leftover slivers thinner than the layer's
minimum width are dropped (2,436 obstruction pieces left of 3,985 cut, 4,262
shapes added to 1,443 ports). A first version that also took the net's metal
on other layers let the router reach the pins on M3 deep in the edge band of
``u_port7``, with 21 end-of-line faults there and 105 router violations in
all (``top_rows``). From ``top_gap`` on the router ends with none, and
sign-off's LVS passes 7 of 7 with the new abstract (``top_channel``,
``top_round2``). Sign-off's router check of ``top_round2``::

    fail rules/Lef58EolKeepOut/M4: 246 ... _023102_ and inst:u_port7 at 497.149 40.320 um
    fail rules/Lef58EolKeepOut/M5: 50 ... _023683_ and inst:u_port7 at 440.304 9.040 um
    fail rules/Lef58EolKeepOut/M6: 262 ... _023380_ and inst:u_port7 at 438.016 20.736 um

============  ===============  ===============  ===============
Layer         ``top_final``    ``top_release``  ``top_round2``
============  ===============  ===============  ===============
M4            3,960            1,192            246
M5            1,148            14               50
M6            4,710            410              262
============  ===============  ===============  ===============

Read at the abstract, the faults left have another cause. The abstract is
written with its shapes bloated (a bloat factor of 1) and merged, so that on a
pin's track the gap between the pin's own metal and the next wire of another
net is filled: beside ``ibus_out_line[51]`` of ``u_port7`` a 68 nm obstruction
on M4 joins the pin's end to the next wire, and ``nom_client[1]``'s M5 pin and
``ebus_out_line[17]``'s M6 pin each run straight into an obstruction on their
track. The partition's own routing keeps its spacing there, so the top's wire,
which lies on the pin, ends where the partition's wire ends. An abstract
written without the bloat within the edge band is the next step; it was not
run.

DRC
---

On the deck's draw, ``top_release`` had two M5.W.3 markers where the gap's
rows met the east block's row, at a supply stack that the grid had cut to 5
cuts there, and one V5 spacing marker at P7's west edge. With the single gap
row that runs on into the east block's row the stack is whole and the M5
markers are gone. The V5 marker stays (``top_round2``)::

    fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (437.65, 10.77) in mtna_top

A top via there stands beside one of the partition's own, and the abstract
carries no cut layers, so the router cannot see it. That stays open.

Shift hold and the repair stage
-------------------------------

A shift hold margin of 25 ps on the client transmit outputs, meant for the
34 outputs that flat timing found 6.9 ps short, asked for more hold buffers
than the single gap row holds: the shift repair stopped with
``No room was found in the rows for more hold cells`` at -143 ps, and flat shift
hold read -118.5 ps at the lane reset synchronizers (``top_gap``). It was taken
back. Without it the client outputs passed flat timing in ``top_pointer`` and
``top_round2`` and missed by up to 6.4 ps on 33 of them in ``top_channel``,
since the gap between the partition's model and flat timing moves with each
layout:

================  ===============================================================
Run               Flat shift hold (functional mode passed in every run)
================  ===============================================================
``top_release``   -6.9 ps at 34 client outputs, fast corner
``top_gap``       -118.5 ps slow, -76.1 ps fast, at the lane reset synchronizers
``top_pointer``   -0.5 ps at one scan input inside ``u_port5``, slow corner
``top_channel``   -6.4 ps at 33 client outputs (fast), -3.0 ps inside ``u_port5``
                  (slow)
``top_round2``    -0.4 ps at one scan input inside ``u_port7``, fast corner
================  ===============================================================

Sign-off of ``top_channel`` then read one shift hold path at -5.0 ps, from lane
0's transmit read pointer to its first synchronizer stage, which the flow's
extraction had at +4.6 ps::

    fail hold/shift/FF: -0.005036 ns (at least 0), u_lanes.u_mtn0_tx.u_fifo.rd_gray[3]$_SDFFE_PP0P_/QN to u_lanes.u_mtn0_tx.u_fifo.u_sync_rd_gray.stage1[3]$_DFF_P_/D

The repair stage now runs a pass on the shift constraints with 10 ps of margin
on the routed extraction, where a level asks for it (the top). Run after the
functional pass it rerouted 6,849 nets and cost 8 ps of functional setup
(-4.8 ps, ``top_shift``), so it runs first and the functional pass follows.
Sign-off's slack check of ``top_round2`` passed 45 of 45, and the
flow's final check reads +3.2 ps of setup and +10.3 ps of hold.

Scan enable slew (electrical)
-----------------------------

``top_channel``'s electrical check failed on 5 scan enable pins at 0.3201 ns
against 0.32 ns, and with 20% slew margin at placement ``top_round2`` failed
on 39 at 0.3225 ns: the routed wires of the deskew's scan enable branch read
longer than the placement estimate, whatever the margin. In ``top_round3`` the
functional repair pass lifted the case analysis on ``scan_en`` and
``test_mode`` and ran the electrical repair on the routed extraction. It found
40 slew faults, but its buffers and sizes reached 1,432 nets, which the router
took again, and setup fell from -4.3 to -27.0 ps, so the pass stopped. That
was taken back; a repair of only the held trees' drivers is the next step,
and the scan enable slew stays open. ``apb_rst_n`` keeps its branch buffer
from ``top_gap`` on (the port buffer item passes).

Clock trees
-----------

A clock buffer list without BUFx4, meant to speed up the top's register tree,
made it slower at the placement estimate (603.9 against 597.3 ps mean) and
left 105 router violations (``top_rows``); it was taken back. The top's tree
is built from the mid-strip root over registers along the whole strip, in
eleven levels, and lands some 50 ps after its target before any delay
buffer. Its latest register moved with each placement:

================  ==================  ==========================  ====================
Run               core_clk, latest    Other clock findings        Gray buses
================  ==================  ==========================  ====================
``top_release``   660.5 ps            none                        37 of 38
``top_gap``       659.4 ps            mtn0_rx_clk 471.2 ps        not run
``top_pointer``   598.9 ps            mtn1_rx_clk 454.0 ps        not run
``top_lanes``     592.7 ps            none                        38 of 38
``top_channel``   671.6 ps            none                        37 of 38 (194.2 ps)
``top_round2``    594.1 ps            mtn1_rx_clk skew 62.7 ps;   38 of 38
                                      clock slew 61.4 ps
================  ==================  ==========================  ====================

A tree for the top's own registers that starts from the trunk near the east
block, rather than from the root, is the cure that these figures point to; it
was not tried in this round.

Sign-off of ``top_round2``
--------------------------

``signoff run signoff/mtna_top.toml -j 8 --record`` on the layout of
``top_round2``, with the partition's run of this round beside it for the
levels check, ended in about two hours and five minutes::

    OPEN  electrical   11 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  ir           0 of 2 items passed
    PASS  bench        28 of 28 items passed
    OPEN  routing      5 of 8 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed
    PASS  clocks       19 of 19 items passed
    PASS  sdc          33 of 33 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        4 of 5 items passed
    SIGNOFF OPEN mtna_top (not signed off): 24 passed; open: routing, ir, drc, electrical, goals

Setup is +16.9 ps at the slow corner and hold +10.0 ps at the fast corner over
both modes; coverage 99.2% of lines and 98.3% of branches, mutants 90% and
80%, 67,475 synthesized cells, 460.8 mW. Its figures are in
``runs/signoff.csv``. The own checks on the same layout: scan shift through
all 80 chains, four-state, floorplan, SLVT (11.9%) and the crossing report
pass; the clock tree (``mtn1_rx_clk`` skew), clock slew, flat timing and the
model comparison fail as listed in ``signoff/pending``.

What was not run
----------------

No ``make signoff`` from a clean checkout was made in this round. The
egress goal and the model fit were not worked on.
