Sixth round: the RTL repairs laid out
=====================================

Simulation of the top against the interface found frames cut for credit at line
rate, idle blocks inside packets on the lanes, stored and early-closed packets
of slow ports closed or freed where the interface sends them, two counting
faults of the receive path and the sync header sent in reverse order. A reading
of the constraints found the top's 400 ps reset bound outranked. The RTL and
the constraints changed for each (README, *RTL freeze*), so both levels were
laid out again from synthesis. All runs are on commit 0de572b's flow unless
named, at 8 threads.

Rebuild on this machine
-----------------------

The first builds of this round were of commit 0de572b itself. The partition
came out at +13.3 ps setup and +9.4 ps hold after the repair stage, and the
top at +6.7 ps and +10.6 ps with 67,567 synthesized cells, where run
``top_s16k`` had +6.4 ps and the README 67,475 cells. The tools on this
machine do not repeat the earlier machine's runs exactly, so the figures below
come from builds made here.

On that rebuild the new reset bound was timed before any layout change:
``u_port0/core_rst_n`` arrived at 304.0 ps against 355.9 ps required, so the
400 ps bound, which the timer had dropped for the 833 ps one, held already.

Trial layouts
-------------

``top_s17a`` took the first reassembly repair alone. Global routing ended at
-367.9 ps and -19.5 ns, and the worst paths were not in reassembly but in the
calendar:

.. code-block:: text

    u_ingress.u_calendar.slot_distance[11]$_DFFE_PP_/D   1453.6  1915.1  -461.5 (VIOLATED)
       60.5   30.3  905.5 v rebuffer17670/Y (BUFx6f_ASAP7_75t_SL)      x 501.0
        3.3  233.2 1138.7 v rebuffer17671/Y (BUFx6f_ASAP7_75t_SL)      x 446.7
       65.9   34.1 1298.6 ^ rebuffer45599/Y (BUFx6f_ASAP7_75t_SL)      x 442.7
        1.1  280.1 1578.7 ^ _109916_/Y (OA331x1_ASAP7_75t_SL)          x 501.5

The path runs from the calendar at x = 510 um into the control band under P6
and P7 (y below 8.64 um) and back, and its two wires there take 233 and 280 ps.
The router left 47 violations and the repair stage -246.5 ps, and the run was
stopped.

``top_s17b`` took the ingress repair with the receive-path changes and the new
tests, on the old reassembly. Global routing ended at -551.1 ps, the router
left 76 violations and the repair stage -434.7 ps. The worst path went from
``u_ingress.u_scheduler.active[3]`` at x = 500.3 um through an inverter
driving 90 fF to an OR gate at x = 421.2 um in the band (393 ps), and back
through a 420 ps wire. Of the router's violations, 934 report entries lay in
the band between x = 450 and 500 um, where global routing had its horizontal
overflow.

Cause
-----

The band's partial blockage let placement fill 30% of it. After global routing
about 2,300 cells stood in the band between x = 380 and 497 um, in the rebuilt
``top_s16k`` as well as in ``top_s17b``, nearly all of them logic and repair
cells of the east block. Their wires back to the east block share the band's
few horizontal tracks with the control band's wires and trunks, so they
detour. In ``top_s16k`` the repair stage made up for it; in the new netlists
it did not.

Fix
---

Placement may now fill 10% of the band. On ``top_s17b``'s netlist this gave
run ``top_s17c``, whose global routing ended with no negative slack. The final
RTL was then laid out with it as ``top_s17d``.

========================  ============  ============  ============  ===========
Figure                    ``top_s17a``  ``top_s17b``  ``top_s17c``  ``top_s17d``
========================  ============  ============  ============  ===========
RTL                       reassembly    ingress       ingress       all
Band fill                 30%           30%           10%           10%
Synthesized cells         67,667        68,385        68,385        70,075
Global route setup (ps)   -367.9        -551.1        0.0           -181.8
Global route overflow     9,967         5,220         3,094         1,014
Router violations         47            76            not run       0
Setup after repair (ps)   -246.5        -434.7        not run       +7.6
Hold after repair (ps)    +10.4         +10.1         not run       +10.8
========================  ============  ============  ============  ===========

Overflow is the count left by the first incremental routing, before the
reroute passes. The partition was laid out once, as ``partition_s17a``
(35,569 synthesized cells, setup +10.3 ps and hold +9.8 ps in the final
check).

In ``top_s17d`` the reset wire to ``u_port0/core_rst_n`` takes 294.6 ps
against 304.3 ps required (400 ps less the partition model's 95.7 ps setup),
and the new bank lookup from P7's ``ibus_out`` pins to ``write_ahead_bank``
keeps 50.9 ps of setup slack (review item CR-17), both at the slow corner with
the flow's parasitics.

Clock tree across levels
------------------------

The own clock tree check of ``top_s17d`` failed at the slow corner:

.. code-block:: text

    core_clk       all        90470      372.6      601.7     159.4        650       120
    FAIL core_clk: skew 159.4 ps over 120 ps, from u_egress.u_buffer.g_bank[1].g_payload[1].u_payload.u_macro/clk
      to u_ingress.u_buffer.g_bank[3].u_link.u_macro/clk

Timed alone, the top's core_clk sinks lay between 534.7 and 601.7 ps at the
slow corner, but for four egress data macros, whose clock pins the tree
builder had left at 428.5, 428.9, 494.6 and 501.5 ps. The paths out of those
macros had 164 to 302 ps of setup slack and the paths into them 27 to 62 ps.
The repair stage now gives each SRAM clock pin of the top that arrives ahead
of the earliest register clock pin of its clock one buffer beside the pin for
every 20 ps that it lacks, never past that register, before its setup repair.
It took four runs of the repair stage on ``top_s17d``'s routed database:

- ``top_s17e`` placed the buffers at the macro's origin, its far corner, and
  the long wires to the pins broke the clock-path slew limit. It was stopped.
- ``top_s17f`` placed them at the pin. The skew came to 62.9 ps, but the BUFx2
  that drove each macro pin (25 fF) left 70 ps of slew against 60.
- ``top_s17g`` made that last buffer a BUFx4, which the repair upsized to a
  BUFx6f or BUFx8, and still left 60.6 to 70.2 ps.
- ``top_s17h`` makes it a BUFx12f. Thirteen buffers went onto four pins (1, 2,
  5 and 5), and one round of the repair ended at setup +7.7 ps and hold
  +10.8 ps with nothing left to mend.

Checks of the final layouts
---------------------------

The sign-off command and every own check ran on ``partition_s17a`` and
``top_s17h`` from the working tree. The partition's sign-off run ends in
SIGNOFF PASS with 27 checks (setup +9.7 ps, hold +4.7 ps, mutants 28 of 30 and
14 of 20, IR 0.21% and 0.20%).

==========================  ==================================================  ======
Own check                   Figure                                              Result
==========================  ==================================================  ======
Scan shift                  8 and 80 chains, longest 1,407 flops                pass
Four-state                  11 and 21 control outputs known after reset         pass
Flat timing                 setup +7.6 ps, hold +9.8 ps, shift hold +8.3 ps     pass
core_clk across levels      457.5 to 601.7 ps, skew 62.8 ps                     pass
Clock-path slew             functional 52.8 ps; shift 76.6 ps at each           fail
                            partition's ``test_clk`` input of its receive
                            clock mux
Gray buses                  38 of 38, spread 95.8 ps, delay 479.6 ps            pass
Timing models               5,719 and 9,563 arcs a corner within tolerance      pass
Floorplan                   starting utilization 67.8% and 62.3%                pass
SLVT                        5.1% and 9.7%                                       pass
Equivalence                 both routed netlists                                pass
==========================  ==================================================  ======

The shift slew comes from the partition's layout: the ``test_clk`` input
buffer at the south pin drives a 109 um wire (21 fF) straight to the receive
clock mux at the north edge. The repair stage mends clock-path slew only in
its functional pass, where ``test_clk`` is no clock, and run
``partition_s16b`` had the mux close enough to meet the limit at 53.5 ps. A
repeater halfway along the wire is the fix, but a new partition layout
rebuilds the top from its floorplan, so it waits for the next round and stands
in ``signoff/pending``.

The reject cases of the own checks passed, once the scan shift harness of one
case was built again: in the first try its build reported success but left no
binary, while a clean-checkout run of CI was starting beside it.

The top's sign-off run (``signoff run signoff/mtna_top.toml -j 8 --record``)
had passed placement, size, structure, grid, design, crossings, equivalence,
LVS, parasitics, electrical, slack (45 of 45, worst setup +6.4 ps on the reset
wire to ``u_port0``, hold +16.2 ps), corners, RTL, power, IR drop (1.44% and
1.28%), bench (28 of 28), coverage, macros and gate-level simulation (24 of
24) when this record was written. Its routing check failed:

.. code-block:: text

    FAIL  routing      5 of 6 items passed, 5349 s
            fail rules/Lef58EolKeepOut/M6: 14 in .../routing/violations.txt: _023754_ and inst:u_port7
            at 439.331 93.120 um, _023754_ and inst:u_port7 at 439.331 93.136 um, _024455_ and inst:u_port6
            at 377.123 93.120 um and 11 more

Net ``_023754_`` is ``ebus_out_line[161]`` from P7 to P6, routed on M6 at
y = 93.136 um across the 2.16 um channel. The same pin fails at every one of
the seven boundaries, so the cause lies in the partition abstract of
``partition_s17a`` beside that pin, which was not read in this round. The
router reported no violation there. The mutant check then passed (27 of 30
and 16 of 20), and DRC failed with two markers at P7's east edge:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 6559 s
            fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm' at (497.27, 42.70) in mtna_top

The SDC audits, levels and goals had not reported when the round ended.

``runs/signoff.csv`` holds the figures of the partition's recorded run of
``partition_s17a``. Its top rows are still those of the earlier recorded run,
since the top's run of ``top_s17h`` had not finished.
