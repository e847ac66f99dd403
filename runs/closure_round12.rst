Twelfth round: the egress stream, both levels laid out anew
===========================================================

The client transmit left 5 to 10 idle words between two frames that followed
each other directly on a lane, where a 12-octet gap takes two at most, and the
specification's throughput measurement read 199.963 to 199.979 Gb/s of egress
in some runs. This round mends that in reassembly and in the partition's
transmit buffer, puts the measurement into the sign-off ``workload`` run, and
lays out both levels again (runs ``partition_s25a``, ``top_s25a`` and
``top_s25b``, all at 8 threads). The machine had been replaced since the last
round. The partition of commit ``859fca0`` rebuilt here with the cell count of
``partition_s21a`` (42,934) but not byte for byte (GDS sha256 ``691d2c1e``
against ``72456803``), and the top with the repair-stage figures of
``top_s24e`` (setup +25.46 ps, hold +8.94 ps). The cause of the GDS difference
was not looked into.

Cause
-----

Traces of the transmit buffer's read side in ``egress_gap`` runs showed two
ways in which a following frame missed its start:

- Its first line was on the read side, but its second was still in the
  crossing when the owed gap ran out (the case of the issue, port 5 at
  6,634 ns, and port 6 at 28,913 ns of a length-step run with a gap of no whole
  idle word).
- Its first line itself came after the gap (port 6 at 6,549 ns of the
  length-step run with seed 0). Reassembly handed a five-slot port's packet to
  the reader only with its second line, a slot word after its first, so the
  first line arrived two slot words after the previous frame's last line
  rather than one.

Either way the stream lapsed, and the restart waited for four lines.

Fix
---

- Reassembly queues a five-slot port's packet at its first update, in the
  lane word after its start, with the lines that are in by then. A packet
  closed in its start word or the next is freed, and one closed later leaves
  ending in an error word (commit ``a5ae254``).
- The transmit buffer starts a following frame once it holds two lines or the
  whole frame, as before, or once the frame's first line has been on the read
  side for four words. It may wait for that until two idle words have gone out
  after the previous frame.

Three other rules were tried on copies first. Each line below is a full
``egress_gap`` campaign or a bench run:

============================================================  ==============================================
Rule                                                          Result
============================================================  ==============================================
first line alone, reassembly unchanged                        length steps: 2 lapses in 8 runs, others none
first line alone, queue at first update                       ``closes`` cuts the frame after a freed packet
first line in for a word, queue at first update               campaign clean; ``closes`` cuts a frame (CR-39)
first line in for 2 words, owed gap only, first update        1 lapse in the first 3 length-step runs (CR-40)
two lines, wait up to two idle words                          1 lapse in 8 length-step runs (port 6, 6,570 ns)
first line in for 4 words, two idle words, first update       campaign clean, all 15 bench runs pass (taken)
============================================================  ==============================================

Bench before and after
----------------------

``tb/egress_gap_campaign.sh``, 68 runs by the specification's method (clients
+50 ppm, ``tx_clk`` nominal, lane 1 51.3 ns behind lane 0):

=================================  ========================  ========================
Set                                RTL ``d4e77eb``           RTL ``a5ae254``
=================================  ========================  ========================
64 to 1,518 octets, 24 x 12 us     0 lapses, all 200.000     0 lapses, all 200.000
64 to 160 octets, 24 x 12 us       2 lapses, 199.979, .973   0 lapses, all 200.000
64 to 160 octets, 12 x 100 us      2 lapses, 199.979, .973   0 lapses, all 200.000
length steps, 8 x 40 us            8 lapses in 7 runs,       0 lapses, all 200.000
                                   3 below 200 (199.963)
=================================  ========================  ========================

The sign-off ``workload`` run now opens with the length-step measurement from
power-up. With the bench of commit ``bfd4afb`` it fails on the RTL of
``d4e77eb`` (199.963 Gb/s, one lapse of 9 idle words on port 6) and passes on
the new RTL (200.000 Gb/s, 0 lapses). All 15 bench runs pass on the new RTL,
among them ``quota_switch``, ``errors`` and ``egress_gap``, which are outside
the sign-off set. The ``closes`` check of five-slot early closes now expects a
packet to be sent when its error block comes two or more lane words after its
start word.

Layout
------

``top_s25a`` (commit ``bfd4afb``) routed clean, but four SRAM clock pins read
up to 94.6 ps against 60 at the slow corner and ``mtn1_rx_clk`` had 61.0 ps of
skew. The repair stage moves a far BUFx24 SRAM clock repeater halfway between
its feed and its macro. For the ingress data macros the feed stood in one
channel and the clock pin at the top of the next, halfway fell on the macros
between, and the legalizer put the repeaters back beside their feed, 113 um
from the pin (``sram_clock_19`` at 565.5, 99.9 um for a pin at 608.3, 170.0
um). The repair stage now takes the point nearest halfway along the line that
lies off every macro (commit ``366ecea``, run ``top_s25b``).

===========================  ===============  ===============  ===============
Figure                       ``top_s24e``     ``top_s25a``     ``top_s25b``
===========================  ===============  ===============  ===============
Setup, final check           +25.5 ps         +11.7 ps         +13.9 ps
Hold, final check            +8.9 ps          +6.9 ps          +10.1 ps
Router violations            0                0                0
Clock-path slew, worst       63.8 ps          94.6 ps          58.0 ps
``mtn1_rx_clk`` skew         27.7 ps          61.0 ps          60.3 ps
Synthesized top cells        74,400           74,522           74,522
Routed cells                 121,575          126,015          125,972
SLVT share                   12.4%            n/a              14.9%
===========================  ===============  ===============  ===============

``partition_s25a`` routed clean with the flow's setup +10.5 ps and hold
+7.4 ps, 35,820 synthesized and 43,293 routed cells, SLVT 6.4%, starting
utilization 67.9% and placed 71.3%.

Own checks on ``top_s25b``: flat timing passes (functional setup +13.9 ps at
the slow corner, hold +9.1 ps at the fast one, shift hold +7.8 ps fast and
+16.1 ps slow), 38 of 38 Gray buses pass (worst spread 99.1 ps at
``u_mtn0_rx.wr_gray``, worst delay 545.2 ps at ``u_mtn1_rx.wr_gray``), every
timing-model arc fits at both levels (9,563 and 5,719 a corner), the
clock-path slew check passes in both modes at both corners, the floorplan
checks pass with the top's starting utilization of 64.3% listed, and the
four-state runs pass. ``make clock_tree`` fails on the skew of
``mtn1_rx_clk`` (60.3 ps between the lockup latch ``scan_lockup_15_3`` and
``u_lanes.u_mtn1_rx.captured[73]``, insertion 265.8 to 372.2 ps), which now
stands in ``signoff/pending``. Its cause was not traced.

A ``make final_check`` at 4 threads during the top's sign-off run redid the
top's stages from global placement in the build folder. It was stopped before
the fill stage, so the routed files that sign-off reads stayed those of
``top_s25b``, but the top's placed utilization (69.4%) was read from that
4-thread placement.

Sign-off
--------

``partition_s25a``: SIGNOFF PASS with 27 checks passed (setup +16.2 ps,
hold +6.0 ps, mutants 28 of 30 and 15 of 20, lines 98.0% and branches 93.7%,
IR 0.22%, 23.6 mW). Two of the surviving mutants lie in the transmit buffer
(the end-of-packet map's write index, and the FIFO's write-side reset), as in
the run of ``partition_s21a``.

``top_s25b``, whole run with the SDC audits: SIGNOFF PASS with 29 checks
passed (setup +24.6 ps at the slow corner, hold +9.6 ps at the fast one,
mutants 26 of 30 and 80% of control, lines 98.7% and branches 97.5%, IR
1.34% on VDD and 1.25% on VSS, bench 28 of 28, DRC, the four SDC audits and
the level check, which read the partition's passing run). The two levels
ran side by side from the working tree, not as one ``make signoff`` from a
clean checkout.
