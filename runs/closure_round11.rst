Eleventh round: the quota at any free-line count, top laid out anew
===================================================================

The tenth round gave a line back to its port's egress quota at its read only
while the egress buffer held 32 free lines or more. With the seven other ports
ending 63-line stored frames in the same round as a one-slot port whose slot
moves across a table switch, EGRESS_FREE fell to 18 to 24 and the one-slot
port's next frame was still lost. This round frees every line and counts it
back at its read, gives the freed row to the allocation prefetch at once, and
orders the reads and closes so that the one-slot port's first line is read in
time. Two reviews of the change found three more faults (design review items
CR-33 to CR-38), which were mended before the layout. The top was laid out
again as run ``top_s24e``, with two flow changes for the IR drop and the
clock-path slew of ``top_s23a`` and one for a routing hot spot that the new
netlist showed. The partition's RTL did not change and its rebuild on this
machine gave the GDS of ``partition_s21a`` byte for byte. All runs are at 8
threads.

The idle words that the client transmit can leave between frames that follow
each other directly on a lane were measured by the specification's method and
are not mended (see *What is still open*).

Bench before and after
----------------------

``closes`` and ``quota_switch`` now end with ten more cases at 232 rounds a
period: the one-slot port (6, 0 or 4) moves from slot 19 to slot 0 while the
seven other ports, on four slots each, end 63-line stored frames in the same
round. Builds of the bench of commit ``43b6444``, with the assertions compiled
in:

=====================================  ================  ================  ================
Run                                    RTL ``72d95bd``   RTL ``fc00564``   RTL ``d4e77eb``
=====================================  ================  ================  ================
``quota_switch``, ten new cases lost   8                 3                 0
``closes``, ten new cases lost         7                 0                 0
24 earlier switch cases lost           0                 0                 0
=====================================  ================  ================  ================

Each lost case raised CLOSED_PACKETS by 1 and DROPPED_BLOCKS by 110 to 112.
On ``fc00564`` the three losses came where up to five ports stood at a full
quota together and the reader served them round robin, reading the one-slot
port last. A trace of ``quota_switch`` showed port 6's first line released in
the cycle of its next slot word's operation, one cycle late. The reader now
ranks a full port that was handed over in the last three cycles first. On
``d4e77eb`` all 13 dispatcher runs, ``quota_switch`` and ``resets_sweep`` end in
BENCH PASS, and the workload run reads 200.01 Gb/s each way.

The second review found that a bank's map holding one row, which that cycle's
refill took, sent a row freed in the same cycle to the map, so the third
allocation within three cycles could take a stale row (CR-36). No bench case
of the top reaches that state. A random unit bench of the egress buffer,
outside the repository, allocates every row that the quota has counted back,
with banks held at up to 256 rows. It stops on a take from an empty prefetch
after 19,778 cycles on the buffer of ``fc00564`` and 5,144 cycles on that of
``fc4f1c5``, and runs 6 seeds of 400,000 cycles (about 86,000 cycles each with
a bank at 255 or 256 rows) with no fault on ``d4e77eb``.

Egress between frames that follow directly
------------------------------------------

The bench's new ``egress_gap`` run is the specification's measurement with
clients at +50 ppm, ``tx_clk`` nominal, lane 1 50 ns behind lane 0 and random
lengths, with a check that two frames whose start followed the terminate
directly in the port's lane stream leave the client at most two idle words
apart. The same check runs in ``workload``, which judges 237 such pairs and
passes. On the RTL of ``fc4f1c5`` (the transmit buffer and the reader's
hand-over are those of ``72d95bd``):

========================  ====  ====================  ===========  ===========  ==============
Lengths, window           Runs  Below 200.000, 12 us  Worst 12 us  With lapses  Worst idle
========================  ====  ====================  ===========  ===========  ==============
64 to 1,518, 12 us        24    0                     200.000      0            2 words
64 to 160, 12 us          24    2 (seeds 8 and 15)    199.973      2            7 words
64 to 160, 100 us         12    2                     199.973      2            7 words
length steps, 40 us       8     3                     199.963      7            9 words
========================  ====  ====================  ===========  ===========  ==============

Every lapse is a single place where one port leaves 6 to 9 idle words. The
run fails on the current RTL, so it stays outside the sign-off runs as a
listed miss.

Layout
------

=============  ==============  ===========================================  ==========  ==========  ==========
Run            RTL             Flow change                                  Setup (ps)  Hold (ps)   Router
=============  ==============  ===========================================  ==========  ==========  ==========
``top_s24a``   ``72d95bd``     none (``top_s23a`` on this machine)          +11.4       +10.4       0
``top_s24b``   ``fc00564``     SRAM clock buffers at their pins in CTS      -22.4       +4.0        81
``top_s24c``   ``fc00564``     repair stage moves a slew-missing BUFx24     +10.2       +10.0       0
``top_s24d``   ``d4e77eb``     also every BUFx24 over 30 um from its pin    +18.3       +10.3       94
``top_s24e``   ``d4e77eb``     and a partial blockage over pin channels     +25.5       +8.9        0
=============  ==============  ===========================================  ==========  ==========  ==========

Setup and hold are the repair stage's own figures at its end.

``top_s24a`` reproduced the IR drop of ``top_s23a`` in sign-off's IR check
(2.03% on VSS at ``clkbuf_leaf_868``) and its clock-path slew (64.5 ps at
``u_mtn1_rx.g_macro[0]`` wclk). The VSS rail at y = 170.1 um between the ingress
macros and the link macros reads 14.2 mV at its west end, 3.0 mV under the
strap at 687.2 um and 0.7 mV at its east end, so the current of the leaf and
the two BUFx24 SRAM clock buffers stacked beside it (``sram_clock_20`` and
``sram_clock_22``, 42.8 and 36.8 um from their macros) runs along 4.4 um of
rail. The SRAM clock buffers stand at their leaf, and the slew repair had made
twelve of them BUFx24 for their long wires.

``top_s24b`` put every buffer more than 20 um from its leaf at its macro's pin
during clock tree synthesis. Its IR passed (1.34%), but the buffers crowded the
deskew channels, global routing ended at -103.9 ps on the deskew read paths,
and the repair stage left -22.4 ps, 81 router faults and clock gates at 88 ps
of slew. The change was dropped.

``top_s24c`` left the tree as it was and had the repair stage move a BUFx24
repeater of one clock pin that still misses the 55 ps target halfway between
its driver and the pin. It moved the buffers of ``u_mtn1_rx.g_macro[0]`` and
``[1]`` and passed the own clock-path slew check in both modes at both
corners. ``top_s24d`` moves a BUFx24 repeater more than 30 um from its pin as
well, which takes the two buffers off the leaf's rail end. Its global
placement, on the RTL of ``d4e77eb``, packed about 600 repeaters of passing
nets into the 6.4 um channel between two ingress macro pairs (x 641.8 to 648.2
um), and detailed routing left 111 faults there ("more nets than tracks"). In
``top_s24e`` a partial blockage lets global placement fill at most half of
each pin channel between data macro pairs, and the top routes with no fault.

=========================  ============  ============
Figure                     ``top_s23a``  ``top_s24e``
=========================  ============  ============
Synthesized cells          74,087        74,400
Router violations          0             0
Routed cells               120,880       121,575
SLVT share                 12.7%         12.4%
Starting utilization       64.2%         64.3%
Placed utilization         69.6%         69.7%
=========================  ============  ============

The starting utilization row of ``signoff/pending`` gives 64.3%.

Sign-off
--------

The partition's whole run (5 jobs, ``--record``) on the bench of this round
ends in SIGNOFF PASS with 27 checks: setup +9.67 ps, hold +4.93 ps, 97.99% of
lines and 93.58% of branches, mutants 28 of 30 and 14 of 20, IR 0.21%, 23.9 mW,
and the workload with its new gap check (237 pairs, no lapse).

The top's run on ``top_s24e`` (8 jobs) left out the four SDC audits, which took
about 11,950 s in the last whole run. When this record was written it had
passed lock, placement, size, structure, grid, design, crossings, LVS,
equivalence, electrical, parasitics, slack, corners, power, bench (28 of 28),
coverage, IR (1.34% on VDD and 1.21% on VSS, against 2.03% on VSS in
``top_s23a``), routing, macros, gate-level simulation (24 of 24) and RTL.
DRC, mutants, levels and goals had not reported, and the SDC audits were not
run on this layout.

Own checks on ``top_s24e``: flat timing passes (functional setup +25.4 ps and
hold +8.9 ps, shift hold +8.9 ps fast and +22.6 ps slow), the clock trees
pass (core_clk 462.4 to 593.8 ps, skew 58.9 ps), 38 of 38 Gray buses pass
(worst spread 54.1 ps), every timing-model arc fits at all three corners, and
the floorplan check passes with the starting utilization listed. The
clock-path slew check fails:

.. code-block:: text

    FAIL core_clk: 3 pins over 60 ps, worst 63.8 ps at u_egress.u_buffer.g_bank[1].g_payload[1].u_payload.u_macro/clk
          63.8  fakeram_256x64           u_egress.u_buffer.g_bank[1].g_payload[1].u_payload.u_macro/clk
          63.3  fakeram_256x128          u_ingress.u_buffer.g_bank[2].u_payload_high.u_macro/clk

The deskew macros' pins are within 56.3 ps now. The repair stage moved these
three SRAM clock buffers halfway to their macros, which is not enough for
their wires; a second repeater or the buffer at the pin is the next step. Scan
shift and the four-state run were not run on ``top_s24e``.

What is still open
------------------

- The idle words between frames that follow directly on a lane (egress
  199.973 Gb/s in 2 of 24 runs of ``egress_gap``).
- The clock-path slew of three SRAM clock pins (63.8 ps).
- The top's DRC, mutant, level and goal checks on ``top_s24e``, its SDC
  audits, and a ``make signoff`` from a clean checkout.
- The top's starting utilization (64.3%), and CR-15, CR-21 and CR-29.
