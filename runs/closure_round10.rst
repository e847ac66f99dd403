Tenth round: the quota after a table switch, top laid out anew
==============================================================

Simulation against the interface found that the frame after a stored frame of
63 lines is lost when a table switch brings a one-slot port's next slot word
within 5 or 6 cycles of the word that ends the stored frame (design review
item CR-28). The quota counted the stored frame's first line back 7 cycles
after the terminate's operation, so the next word still found 63 lines held.
This round moved the quota release to the reader's read stage, had the change
reviewed (CR-30 to CR-32), put the cases into the sign-off runs, and laid the
top out again as run ``top_s23a``. The partition's RTL and scripts did not
change, so its layout stays ``partition_s21a``. All runs are at 8 threads.

The same simulation found that the client transmit can leave 5 to 10 idle
words between two frames that follow each other directly on a lane, which
takes egress below 200 Gb/s in a few of the specification's measurements. No
change for it is in this round (see *What is still open*).

Bench before and after
----------------------

The ``closes`` run now ends with the 24 table-switch cases of
``quota_switch``: stored frames of 63 lines from slot 39 or 19 to slot 0 or 20
at every start block, and of 61 and 62 lines from slot 39 with the next start
opening the next word or in block 1. Both builds below are of the bench of
commit ``daee794``:

=========================================  ======================  ======================
Check                                      RTL of ``12bde6e``      RTL of ``72d95bd``
=========================================  ======================  ======================
Switch cases, 63 lines                     10 of 16 lose the next  16 of 16 whole
                                           frame
Switch cases, 61 and 62 lines              8 of 8 whole            8 of 8 whole
``closes`` as a whole                      BENCH FAIL              BENCH PASS
=========================================  ======================  ======================

Each lost case raised CLOSED_PACKETS by 1 and DROPPED_BLOCKS by 117 to 119. On
the RTL of ``72d95bd`` all fifteen runs of the dispatcher (the twelve sign-off
runs, ``quota_switch``, ``errors`` and ``selftest``) end in BENCH PASS, and the
workload run reads 200.01 Gb/s each way.

The first version of the change counted a line at its read only when no late
release fell in the same cycle. Its review showed that one late release then
made every later read go back late while the reader issued every cycle
(CR-30), and that round robin could keep the stored frame's port behind seven
others (CR-31). Reassembly now takes both kinds of release in one cycle, and
the reader ranks a port at its full quota first.

Layout
------

Run ``top_s23a`` is ``make LEVEL=mtna_top THREADS=8 gds views`` of commit
``72d95bd``, with the partition of ``partition_s21a`` brought up to date
unchanged.

=========================  ============  ============
Figure                     ``top_s21c``  ``top_s23a``
=========================  ============  ============
Synthesized cells          74,061        74,087
Router violations          0             0
Setup after repair (ps)    +10.8         +10.8
Hold after repair (ps)     +10.1         +10.1
Routed cells               121,240       120,880
SLVT share                 13.2%         12.7%
Starting utilization       64.2%         64.2%
Placed utilization         69.4%         69.6%
=========================  ============  ============

The floorplan check passes with the top's starting utilization listed in
``signoff/pending``.

Sign-off of ``top_s21c``
------------------------

The second whole run of the top on ``top_s21c`` (from the working tree of
commit ``03c988e``, 8 jobs, ``--record``) ended in SIGNOFF FAIL with 28
checks passed and one failed:

.. code-block:: text

    PASS  slack        45 of 45 items passed     (setup +23.3 ps, hold +9.2 ps)
    PASS  mutants      2 of 2 items passed       (26 of 30, 16 of 20)
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed       (98.656% of lines)
    PASS  power        283.7 mW on the run test=workload, mode func, corner TT
    PASS  ir           1.3431% on VDD, 1.2141% on VSS
    FAIL  levels       mtna_port: no run of its own has judged this GDS

The partition's own run had been made with the bench of commit ``03c988e``,
and the bench changed in commit ``12bde6e`` before the top's run read it, so
the top's run found no partition run of the same inputs. The figures of this
run are in ``runs/signoff.csv``.

Sign-off of ``top_s23a``
------------------------

Both levels' whole runs were started on the layouts of commit ``72d95bd``
with ``--record`` (the partition with 5 jobs, the top with 8). The first run
of the top was killed by the machine running out of memory, while a further
job ran beside the two sign-off runs, and was started again.

The partition's run ends in SIGNOFF PASS with 27 checks, with the figures of
``partition_s21a`` (setup +9.67 ps, hold +4.93 ps, 97.99% of lines and 93.58%
of branches, mutants 28 of 30 and 14 of 20, IR 0.21% and 0.20%, 23.9 mW).

When this record was written the top's run had given:

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 984 s
    PASS  equiv        6 of 6 items passed, 1024 s
    PASS  slack        45 of 45 items passed, 1412 s
    PASS  coverage     3 of 3 items passed, 3405 s
    PASS  rtl          6 of 6 items passed, 4540 s
    PASS  power        15 of 15 items passed, 4796 s
    PASS  bench        28 of 28 items passed, 5268 s
            note: the runs took 94 s in all; over 40 s makes gatesim and mutants slow
    FAIL  ir           1 of 2 items passed, 5283 s
            fail drop/VSS: 2.0263 % (at most 1.5), 14.2 mV at clkbuf_leaf_868__031835_ (683.316, 170.1)

with lock, placement, size, structure, design, grid, crossings, parasitics,
electrical, corners, macros (27 of 27), routing (6 of 6), gate-level
simulation (24 of 24), mutants (26 of 30 and 16 of 20, the survivors of
``top_s21c``) and DRC (3 of 3 on 281 of 1,404 windows) passed as well. The slack reports read setup +20.6 ps
(functional, slow) and hold +9.3 ps (fast).

The VSS drop is local. The leaf buffer and two SRAM clock pads of the repair
stage (``sram_clock_20``, ``sram_clock_22``) sit at the west end of an 11 um
stretch of the north row between macros, from 682.8 to 693.8 um, and the
drop falls along that rail from 14.2 mV at its west end to 0.7 mV at its east
end, where it meets the grid (``runs/mtna_top_ir.png``). Seven pins lie over
1.5%, all there. The next worst point, 9.7 mV, is an SRAM clock pad at a row
end beside a macro (526.9, 86.9). ``top_s21c`` read 1.21% on VSS. The fix is to keep clock cells off the far ends of such short
stretches, or to bring the grid to them, and it needs a new layout.

The own checks on ``top_s23a``:

==========================  ==================================================  ======
Check                       Figure                                              Result
==========================  ==================================================  ======
Flat timing, functional     ``core_clk`` setup +11.3 ps (slow), hold +9.8 ps    pass
                            (fast)
Flat timing, shift          hold +8.6 ps (fast), +22.6 ps (slow)                pass
``core_clk`` across levels  457.5 to 588.3 ps, skew 55.3 ps                     pass
``tx_clk`` across levels    371.3 to 481.1 ps, skew 46.6 ps                     pass
Clock-path slew             64.5 ps at ``u_lanes.u_mtn1_rx.g_macro[0]``'s       fail
                            ``wclk``, slow corner, both modes; the rest
                            within 53.9 ps
Gray buses                  38 of 38; worst spread 89.2 ps                      pass
                            (``u_mtn1_rx.wr_gray``), worst delay 564.1 ps
                            (``u_mtn0_rx.wr_gray``), slow corner
Timing models               9,563 arcs of the top at each of three corners      pass
Scan shift                  80 of 80 chains of the top with the partitions'     pass
Four-state                  21 control outputs of the top known after reset     pass
Floorplan (top)             starting utilization 64.2%, placed 69.6%            listed
SLVT                        12.7% of 120,880 cells                              pass
==========================  ==================================================  ======

The clock-path slew miss is at one deskew register file of lane 1, whose
clock pin the repair stage left at 64.5 ps where ``top_s21c`` read 52.6 ps
at worst. Both misses stand in ``signoff/pending`` with their figures.

What is still open*).

Bench before and after
----------------------

The ``closes`` run now ends with the 24 table-switch cases of
``quota_switch``: stored frames of 63 lines from slot 39 or 19 to slot 0 or 20
at every start block, and of 61 and 62 lines from slot 39 with the next start
opening the next word or in block 1. Both builds below are of the bench of
commit ``daee794``:

=========================================  ======================  ======================
Check                                      RTL of ``12bde6e``      RTL of ``72d95bd``
=========================================  ======================  ======================
Switch cases, 63 lines                     10 of 16 lose the next  16 of 16 whole
                                           frame
Switch cases, 61 and 62 lines              8 of 8 whole            8 of 8 whole
``closes`` as a whole                      BENCH FAIL              BENCH PASS
=========================================  ======================  ======================

Each lost case raised CLOSED_PACKETS by 1 and DROPPED_BLOCKS by 117 to 119. On
the RTL of ``72d95bd`` all fifteen runs of the dispatcher (the twelve sign-off
runs, ``quota_switch``, ``errors`` and ``selftest``) end in BENCH PASS, and the
workload run reads 200.01 Gb/s each way.

The first version of the change counted a line at its read only when no late
release fell in the same cycle. Its review showed that one late release then
made every later read go back late while the reader issued every cycle
(CR-30), and that round robin could keep the stored frame's port behind seven
others (CR-31). Reassembly now takes both kinds of release in one cycle, and
the reader ranks a port at its full quota first.

Layout
------

Run ``top_s23a`` is ``make LEVEL=mtna_top THREADS=8 gds views`` of commit
``72d95bd``, with the partition of ``partition_s21a`` brought up to date
unchanged.

=========================  ============  ============
Figure                     ``top_s21c``  ``top_s23a``
=========================  ============  ============
Synthesized cells          74,061        74,087
Router violations          0             0
Setup after repair (ps)    +10.8         +10.8
Hold after repair (ps)     +10.1         +10.1
Routed cells               121,240       120,880
SLVT share                 13.2%         12.7%
Starting utilization       64.2%         64.2%
Placed utilization         69.4%         69.6%
=========================  ============  ============

The floorplan check passes with the top's starting utilization listed in
``signoff/pending``.

Sign-off of ``top_s21c``
------------------------

The second whole run of the top on ``top_s21c`` (from the working tree of
commit ``03c988e``, 8 jobs, ``--record``) ended in SIGNOFF FAIL with 28
checks passed and one failed:

.. code-block:: text

    PASS  slack        45 of 45 items passed     (setup +23.3 ps, hold +9.2 ps)
    PASS  mutants      2 of 2 items passed       (26 of 30, 16 of 20)
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed       (98.656% of lines)
    PASS  power        283.7 mW on the run test=workload, mode func, corner TT
    PASS  ir           1.3431% on VDD, 1.2141% on VSS
    FAIL  levels       mtna_port: no run of its own has judged this GDS

The partition's own run had been made with the bench of commit ``03c988e``,
and the bench changed in commit ``12bde6e`` before the top's run read it, so
the top's run found no partition run of the same inputs. The figures of this
run are in ``runs/signoff.csv``.

Sign-off of ``top_s23a``
------------------------

Both levels' whole runs were started on the layouts of commit ``72d95bd``
with ``--record`` (the partition with 5 jobs, the top with 8). The first run
of the top was killed by the machine running out of memory, while a further
job ran beside the two sign-off runs, and was started again. The checks that
had reported when this record was written are in the README, and the rest is
listed there as not reported.

What is still open
------------------

- Egress gaps between frames that follow directly on a lane. A bench check
  was written outside the repository: the client transmit must leave at most
  two idle words between frames whose start follows the terminate at once in
  the port's lane stream while its slot words are full. It found no lapse in
  the workload run at the bench's own clock offsets (24 seeds of each frame
  mix for 12 us, 6 seeds of 64 to 160 octets for 100 us). With clients 50 ppm
  fast, ``tx_clk`` nominal and 50 ns of lane skew, a phase of length steps
  found lapses of 4 to 10 idle words in 8 of 8 settings. Holding the
  transmit buffer's stream open while the next frame's first line is in, or
  for up to four idle words, left one lapse of 3 idle words in those 8
  settings. The check is not yet in a sign-off run and the repair is not
  complete, so neither is in the RTL or the bench.
- The top's VSS drop (2.03%) and the clock-path slew at one deskew macro
  (64.5 ps), both in ``signoff/pending``, need a new top layout.
- The top's starting utilization stays at 64.2% against 62%
  (``signoff/pending``).
- The top's run on ``top_s23a`` had not given its SDC audit, level and goal
  checks when this record was written. No ``make signoff`` from a clean checkout was run this round.
- CR-21, CR-29 and CR-15 stay open (integration notes, *Open items*).
