Seventh round: abstract keep-outs, test clock slew and the top's placement
==========================================================================

The sixth round left the top's sign-off with 14 end-of-line keep-out faults
and 2 M6 spacing markers at the partition boundaries, and the partition's
``test_clk`` wire with 76.6 ps of clock-path slew in shift. Both fixes change
the partition's views, so the top was laid out again from its floorplan, and
the new layout needed three more changes to the top's placement and repair
stage. The RTL did not change. All runs are at 8 threads.

Partition abstract
------------------

Both top faults sat beside the inner end of a partition pin, where the abstract
script clears the pin's end-of-line keep-out (M6: 48 nm back and forward,
32.25 nm to the side) of obstructions. The partition's metal there, from the
routed database of ``partition_s17a``:

- West pin ``ebus_out_line[161]`` (y = 84.48 um): the via pad of net
  ``_31995_`` on the next track (84.352 to 84.384 um) was written bloated to
  84.224 to 84.48 um, touching the pin's side. The script cleared the sides
  only beyond the pin's end, so the bloated pad stood in the keep-out of every
  top wire that ended on the pin (14 faults, two at each boundary).
- East pin ``ebus_in_line[60]``: the next track carries ``ibus_out_line[54]``,
  whose real wire end reaches 0.25 nm into the keep-out box as the script
  rounds it. The cut left a 31 nm piece there, below the layer's width, which
  the script drops, so the wire's last 52 nm went missing from the abstract.
  The top's router put a VIA67 28 nm from it (M6.S.2 at 497.27, 42.70 um).

The views target now also writes every net's metal within the 2 um edge band,
and the script clears each keep-out on both sides over its whole length and
then puts back the real shapes of other nets that lie in it (209 shapes over
1,444 pin ends). On a copy of ``partition_s17a`` the bloated pad beside
``ebus_out_line[161]`` ends at 84.447 um and the wire end beside
``ebus_in_line[60]`` is in the abstract whole. Run ``partition_s18a`` writes
the new abstract.

Partition test clock
--------------------

The repair stage now gives a ``test_clk`` wire whose load sees more than 55 ps
a second buffer of the pin buffer's size halfway along it. In
``partition_s18a`` it split the 109 um wire to the receive clock mux once:

.. code-block:: text

    ECO round 1 (func): 1 test_clk wires split at u_rx_clock_mux.u_select/B1
    ECO round 1 (func): setup 10.4 ps and hold 9.8 ps after routing

The mux sees 30.1 ps in shift at the slow corner (was 76.6 ps), and the
partition's worst clock-path slew is 47.4 ps. Its final check is unchanged
(setup +10.3 ps, hold +9.8 ps), and a build from an empty folder gave the same
DEF, abstract and Liberty byte for byte.

Top placement
-------------

``top_s18a`` took the new partition views. Global routing ended at -166.1 ps,
and the repair stage's shift pass found -84.6 ps of hold at the client
transmit outputs, put in 3,819 hold buffers and stopped when its incremental
global routing found the north gap over 200% full. ``core_clk`` reached
``u_ingress.u_buffer.write_payload[232]`` at 1,213 ps, through eighteen
single-load tree buffers that alternated between the north gap row
(y = 170.9 um) and the band (y = 7.3 um):

.. code-block:: text

    clkbuf_7_2_0__029633_   376.7  170.9
    clkbuf_8_2_0__029633_   310.9    7.3
    clkbuf_9_2_0__029633_   311.9  170.9

The place stage's global placement had put that register, with others of the
ingress bus landing beside P7, at x = 280 to 340 um in the north gap row, which
holds the client port buffers over the partitions (``in_line[240]``: 498.4,
146.4 um after the first global placement, 320.2, 171.5 um after the second).
The tester's shift budgets count from the register nearest the mean clock
arrival, which that tree moved from 330.1 ps (``top_s17h``) to 438.0 ps at
the fast corner, so every client output missed hold. Global placement may
now fill only 5% of the gap row over the partitions, as the band's partial
blockage does there, and the blockage goes before legalization as the band's
does.

``top_s18b`` met setup after global routing (0.0 ps, the tree ends at 731.6 ps
on the estimate) and ended at setup +36.7 ps and hold +5.5 ps, but the own
clock-path slew check failed twice:

.. code-block:: text

    FAIL core_clk: 1 pins over 60 ps, worst 61.9 ps at clkbuf_leaf_997__029633_/A
    FAIL test_clk: 4 pins over 60 ps, worst 65.0 ps at test_clk_trunk/A

The core and transmit root muxes had moved 60 and 47 um west of the
``test_clk`` pin (x = 388 um), whose wire to them and to the test trunk's first
buffer is driven by the tester's cell and read 65.0 ps. In ``top_s17h`` they
sat 11 to 22 um from it at 40.5 ps. The place stage now sets each root mux that
a level names at its clock's pin (``core_clk`` and ``tx_clk`` at the top)
before legalization.

``top_s18c`` ended at setup +23.0 ps and hold +10.2 ps, with the ``test_clk``
wire within the limit. One clock gate of port 0's repacker drove seven
registers through a BUFx24 and four leaf buffers spread over 147 um
(x = 605 to 752 um), and the farthest leaf saw 84.4 ps. Those registers were
the latest of ``core_clk``, at 649.8 ps against the 650 ps insertion limit.
The repair stage had no rule for a clock driver of several loads, and a new
buffer would have added a stage to the latest sinks. It now moves such a leaf
halfway towards its driver, which shortens the shared wire.

``top_s18d`` is ``top_s18c`` with that repair stage. It moved the four leaves
and ended at setup +23.0 ps and hold +10.3 ps with no router violation, and
``core_clk`` ends at 637.1 ps.

========================  ============  ============  ============  ============  ============
Figure                    ``top_s17h``  ``top_s18a``  ``top_s18b``  ``top_s18c``  ``top_s18d``
========================  ============  ============  ============  ============  ============
Global route setup (ps)   -181.8        -166.1        0.0           0.0           0.0
Global route overflow     1,014         2,385         not read      4,053         4,053
Shift hold before repair  +9.5          -84.6         -6.2          -4.6          -4.6
Setup after repair (ps)   +7.7          stopped       +36.7         +23.0         +23.0
Hold after repair (ps)    +10.8         stopped       +5.5          +10.2         +10.3
Router violations         0             0             0             0             0
Worst clock-path slew     76.6 (shift)  not run       65.0          84.4          55.5
core_clk latency (ps)     457.5-601.7   not run       not read      468.6-649.8   468.6-637.1
========================  ============  ============  ============  ============  ============

Global routing figures are the placement estimate's at the slow corner, the
shift hold is the fast corner's at the repair stage's start, and the clock
figures are the own checks' at the slow corner. ``top_s17h``'s global routing
figures are those of ``top_s17d``, whose routed database it shares.

Remaining keep-out faults
-------------------------

The routing check of ``top_s18d`` (``signoff run --only routing,drc`` from the
working tree) still found one fault at each boundary, at the same pin:

.. code-block:: text

    OPEN  routing      5 of 6 items passed, 2313 s
            fail rules/Lef58EolKeepOut/M6: 7 in .../routing/violations.txt: _023754_ and inst:u_port7
            at 439.331 93.103 um, _024455_ and inst:u_port6 at 377.123 93.103 um, ...

The fault runs along x = 1.715 um of the partition from y = 84.447 to
84.48 um, between the bloated via pad, now cut back to the keep-out's edge at
84.447 um, and the pin. The check counts a shape that only touches the
keep-out. The 14 faults of ``top_s17h`` at y = 93.120 and 93.136 um are gone.
Clearing each keep-out 2 nm wider in the abstract script moves the pad's
obstruction to 84.445 um. With that abstract the top was laid out once more as
``top_s18e``. Its placement put 74 cells of the egress
buffer into the band at x = 300 to 497 um, with registers of the egress reader
among them (``ebus_line[5]`` at 304.6, 5.7 um), the tree stage's setup skew
reached 434 ps, and global
routing ended at -140.0 ps of setup with 5,765 hold misses down to
-1,357.6 ps. The run was stopped there. The band's 10% fill lets global
placement spread the bus landing logic beside P7 along the band as it did
along the north gap row, so the next layout needs that logic held in the east
block before the abstract can change again. The wider clearance was taken
back, and ``top_s18d`` is the layout of this round, with the 7 faults open.

Checks of the final layouts
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``185b2a7`` built ``partition_s18a`` and ``top_s18d`` again, both DEFs byte for
byte as the working tree's, and every own check passed
(``runs/make_signoff.rst``):

==========================  ==================================================  ======
Own check                   Figure                                              Result
==========================  ==================================================  ======
Scan shift                  8 and 80 chains, longest 1,407 flops                pass
Four-state                  11 and 21 control outputs known after reset         pass
Flat timing                 setup +23.0 ps, hold +9.8 ps, shift hold +9.8 ps    pass
                            (fast) and +22.6 ps (slow)
core_clk across levels      468.6 to 637.1 ps, skew 86.4 ps                     pass
Clock-path slew             partition 47.4 ps; top 55.5 ps in both modes        pass
Gray buses                  38 of 38, spread 91.9 ps, delay 499.7 ps            pass
Timing models               5,719 and 9,563 arcs a corner within tolerance      pass
Floorplan                   starting utilization 67.8% and 62.4%                pass
SLVT                        5.1% and 12.8%                                      pass
Equivalence                 both routed netlists                                pass
==========================  ==================================================  ======

The partition's sign-off run ends in SIGNOFF PASS with 26 checks (setup
+9.7 ps, hold +4.9 ps, mutants 28 of 30 and 14 of 20, IR 0.21% and 0.20%).
The top's run passed placement, size, structure, design, grid, crossings, LVS,
parasitics, electrical, slack (45 of 45, setup +34.0 ps, hold +9.8 ps),
corners, equivalence, coverage, bench (28 of 28), power, IR (1.38% and
1.21%), RTL, macros, gate-level simulation (24 of 24), mutants (27 of 30 and
16 of 20) and DRC, whose two M6.S.2 markers of ``top_s17h`` are gone. Its
routing check failed on the 7 faults above, which had no pending row in that
commit and now have one. The SDC audits, levels and goals
had not reported after 2 hours, when this record was written: the audit
session of the functional mode at the slow corner had run for 1 hour 32
minutes on one thread.
