Eighth round: keep-out reach, scan chains at placement and late clock sinks
==========================================================================

The seventh round left the top's routing check with 7 end-of-line keep-out
faults beside the partition pin ``ebus_out_line[161]``, and a layout with the
abstract cleared 2 nm wider (``top_s18e``) that did not converge. This round
found the check's real reach, mended the top's placement where the scan chains
drew logic out of the east block, and added two repair-stage steps for the
new layout. The RTL and the partition's layout did not change: the partition's
DEF is byte for byte that of ``partition_s18a``, and only its abstract is new.
All runs are at 8 threads.

Scan chains at placement
------------------------

``top_s19a`` is ``top_s18e`` built again (the 2 nm clearance alone), so that
its databases could be read. The tree stage put ``core_clk``'s top registers at
675.7 to 831.8 ps on the estimate, and global routing left 5,765 hold misses,
as before. The latest registers had been drawn far from the east block:

.. code-block:: text

    u_ingress.u_buffer.write_payload[121]   502.0, 161.8 um after the first placement
                                            250.7, 170.9 um after the second (north gap row)
      D <- rebuffer40230 at 251.1, 7.0 <- ... <- u_ingress.u_buffer.in_line[125] at 499.2, 92.6
           the same net drives output35575 (the port buffer of a scan_out pin) at 384.1, 1.9

``in_line[125]`` ended a scan chain, so its output net also ran to a
``scan_out`` pin at mid-strip, and the chain's next register ``in_line[126]``
started one from a ``scan_in`` pin there. Timing-driven placement pulled these
chain ends, and the functional logic behind them, along their wires to the
scan pins, 250 um into the band and the north gap row. The chains are ordered
by location in bands of 10 um, and the lowest band also joined the control
band's registers under the partitions to the lowest rows of the east block,
which drew the deskew slot table and the egress bus line into the band
(``ebus_line[5]`` at 284.4, 5.1 um in ``top_s18d``).

The place stage now takes the top's own chains off their scan pins for global
placement (32 pins) and joins them again before the electrical repair, and
the stitch orders the registers within the partitions' x span apart from the
east block's. ``top_s19b`` (same abstract) ended the tree stage at 516.2 to
543.0 ps, global routing at -5.6 ps, and the routed top at setup +39.8 ps and
hold +10.6 ps, with every own check passing (``core_clk`` 471.0 to 636.5 ps
across levels, flat shift hold +3.1 ps at the fast corner, all 80 chains
shifting).

Keep-out reach
--------------

The routing check of ``top_s19b`` still found the 7 faults, now from
y = 84.445 to 84.48 um in the partition, the 2 nm moved with the pad's cut. The
check runs the router's own rule check on the layout. Run on the boundary of
P7 with copies of the abstract, in which only the top of the bloated pad
beside the pin's inner end was changed, it gave:

==========================  ======
Pad top (partition, um)     Faults
==========================  ======
84.445 (as written)         1
84.440                      1
84.432                      0
84.416, 84.400, 84.384      0
==========================  ======

The pin's bottom edge is at 84.48 um, so the check holds obstructions 48 nm
from the side of a pin's inner end, the keep-out's extension ahead of the
end, and not the 32.25 nm of its side extension. The abstract script now
clears each keep-out as far to the side as ahead of it, and the 2 nm
clearance is taken out. With the new abstract the same check finds no
end-of-line fault on any partition boundary strip of ``top_s19b``'s routes.

Layout on the new abstract
--------------------------

``top_s19c`` is the top on the new abstract. Its tree ended later (586.6 to
632.4 ps on the estimate; top registers 616.8 ps against a target of
546.3 ps), and the tester's output budgets count from the register nearest the
mean clock arrival, so the client outputs missed hold in shift by up to
10.0 ps after routing. The shift pass padded 340 outputs in the north gap row,
which the 1,160 client port buffers fill to 76% (378.9 of 497.7 um):

.. code-block:: text

    output hold step 1: 273 outputs under 10.0 ps padded
    output hold step 2: 67 outputs under 10.0 ps padded
    pads 340, 241 over 5 um from their load, worst 107.7 um (port1_tx_data_41__hold1162982)

The pads' long wires took functional setup to -200.6 ps, and the slew repair
then stopped on a kept pad (``RSZ-3017`` at ``port1_tx_data_10__hold1163127/A``,
1,153 ps of slew). A port buffer that misses output hold now first becomes the
hold cell of its threshold (``HB1xp67``, 0.216 um wide against the BUFx2's
0.27 um), and only then takes pads; the slew repair releases a kept load for
its repeater. ``top_s19d`` is the repair stage on ``top_s19c``'s routed
database: 273 port buffers became hold cells, no pad went in, and it ended at
setup +10.9 ps and hold +10.1 ps with no router violation. Its routing check
passed every item (the pending row was the only failure).

Its own clock check failed on ``core_clk``'s insertion, 667.8 ps against
650 ps at ``u_egress.u_reassembly.stage_block[7][0][63]``, through seventeen
stages on the routed extraction:

.. code-block:: text

    clkbuf_5_2_0__029633_/Y    BUFx4     646.6   57.8   arr 334.4
    clkbuf_6_2_0__029633_/Y    BUFx4     606.4   60.2   arr 375.0
    ...
    clockgate$_1847/GCLK       ICGx6p67  603.0   68.6   arr 596.2
    clkbuf_0__031483_/Y        BUFx16f   603.5   68.0   arr 619.9
    clkbuf_leaf_2__031483_/Y   BUFx4     604.6  117.2   arr 667.6

The repair stage now makes every tree buffer below BUFx12f on the path to a
register over 640 ps a BUFx12f. ``top_s19e`` is that stage on the same routed
database: 9,553 registers were over 640 ps, 562 tree buffers were resized in
three rounds, and ``core_clk`` spans 445.2 to 615.1 ps with 88.4 ps of skew.
The top ends at setup +5.0 ps and hold +2.3 ps (a scan path between two
transmit buffer registers whose clocks now differ by 64 ps), with no router
violation, and every own check passes but the slow timing model's fit (see
below). Its routing check passed all 6 items.

Sign-off's run on ``top_s19e`` was stopped after its slack check failed in
shift:

.. code-block:: text

    FAIL  slack        43 of 45 items passed, 1323 s
            fail hold/shift/TT: -0.01079 ns (at least 0), u_config_master.response_data[21]$_DFFE_PP_/QN
            to u_apb.prdata[21]$_SDFFE_PP0P_/D; 15 of 53475 endpoints miss, by 0.07623 ns in all
            fail hold/shift/FF: -0.020443 ns (at least 0), ...; 36 of 53475 endpoints miss, by 0.4761 ns in all

The shift passes had run before the functional pass that sped up the trees,
so none of them saw the new clock arrivals, and our flat timing check keeps
only the checks of ``D`` that apply while ``SE`` is 0 in shift. The late
registers now get their faster paths in a pass of their own ahead of the shift
passes. ``top_s19f`` is that order on the same routed database: the tree pass
resized 557 buffers (setup +5.2 ps, hold -3.6 ps after it), the fast shift
pass put in 4,764 and then 347 hold buffers and ended at +10.1 ps, and the top
ends at setup +4.8 ps and hold +2.3 ps with no router violation.

========================  ============  ============  ============  ============  ============  ============
Figure                    ``top_s18d``  ``top_s19a``  ``top_s19b``  ``top_s19c``  ``top_s19e``  ``top_s19f``
========================  ============  ============  ============  ============  ============  ============
Tree stage core_clk (ps)  531.1-572.6   675.7-831.8   516.2-543.0   586.6-632.4   586.6-632.4   586.6-632.4
Global route setup (ps)   0.0           not read      -5.6          -7.5          -7.5          -7.5
Global route overflow     4,053         not read      2,407         6,404         6,404         6,404
Setup after repair (ps)   +23.0         stopped       +39.8         -200.6        +5.0          +4.8
Hold after repair (ps)    +10.3         stopped       +10.6         stopped       +2.3          +2.3
Router violations         0             n/a           0             0             0             0
core_clk across levels    468.6-637.1   not run       471.0-636.5   667.8 (s19d)  445.2-615.1   442.7-612.9
Routing check faults      7             not run       7             0 (s19d)      0             0
========================  ============  ============  ============  ============  ============  ============

Tree stage figures are the placement estimate's, global routing figures the
placement estimate's at the slow corner, and the clock figures the own
checks' at the slow corner. ``top_s19c`` to ``top_s19f`` share one routed
database; ``top_s19c``'s setup is the functional pass's start, before the slew
repair stopped.

Checks of the final layout
--------------------------

The own checks ran on ``top_s19f`` from the working tree, with the partition
of ``partition_s18a``, whose DEF, netlist and Liberty models are byte for byte
those of the clean ``make signoff`` of commit ``185b2a7``:

==========================  ==================================================  ======
Own check                   Figure                                              Result
==========================  ==================================================  ======
Scan shift (top)            80 chains, longest 1,407 flops                      pass
Four-state (top)            21 control outputs known after reset                pass
Flat timing                 setup +4.8 ps, hold +2.3 ps, shift hold +3.2 ps     pass
                            (fast) and +22.6 ps (slow)
core_clk across levels      442.7 to 612.9 ps, skew 90.5 ps                     pass
Clock-path slew (top)       55.1 ps in both modes                               pass
Gray buses                  38 of 38, spread 98.0 ps, delay 535.9 ps            pass
Timing models (top)         slow and typical pass; fast: 2 of 9,563 arcs out,   fail
                            ``mtn0_rx_data[45]`` setup 1.41 ps against 1.38 ps
Floorplan (top)             starting utilization 62.4%, placed 67.2%            pass
SLVT (top)                  9.9% of 122,560 cells                               pass
==========================  ==================================================  ======

The timing model check failed in the same way on ``top_s19e`` at the slow
corner (``mtn0_rx_data[7]``, 1.31 ps against 1.27 ps). Both inputs reach their
capture registers through chains of shift hold buffers, and the models read
their setup about 1.4 ps later than the layouts do. The miss stands in
``signoff/pending``. The equivalence of the top's routed netlist and the
faulty inputs of the own checks were left to CI's run of the final commit.

Sign-off's whole run on ``top_s19f`` (``signoff run --record`` from the
working tree, with the partition's GDS and sign-off run of the ``make
signoff`` of commit ``185b2a7``) ended in SIGNOFF FAIL with 27 checks passed:

.. code-block:: text

    PASS  size, placement, structure, design, crossings, lvs, equiv, grid
    PASS  electrical   13 of 13 items passed, 2091 s
    FAIL  slack        44 of 45 items passed, 2098 s
            fail setup/func/SS: -0.000771 ns (at least 0), u_control_band.nom_valid[7]$_DFF_P_/QN
            to u_ingress.u_scheduler.written[7]$_DFF_P_/D; 1 of 54064 endpoints miss, by 0.000771 ns in all
    PASS  corners, rtl, bench (28 of 28), coverage, power (474.07 mW), gatesim, macros
    PASS  routing      6 of 6 items passed, 3269 s
    PASS  ir           2 of 2 items passed, 3331 s    (1.34% on VDD, 1.21% on VSS)
    PASS  mutants      2 of 2 items passed, 4873 s    (27 of 30 and 16 of 20 caught)
    PASS  drc          3 of 3 items passed, 4914 s
    PASS  exceptions, clocks, constrained, sdc (8,565 s), levels, goals
    SIGNOFF FAIL mtna_top (not signed off): 27 passed; failed: slack

Hold is met in every mode and corner (+1.1 ps). The failing path runs from the
control band's nomination register of port 7 to the scheduler, on the
nomination loop, and carries a shift hold buffer of 45.7 ps (``hold50921``);
the flow's own extraction reads it at +4.8 ps, just under the repair stage's
margin of 5 ps. It stands in ``signoff/pending``. On ``top_s18d``, with the
same constraints, a run with ``--only clocks,constrained,exceptions,sdc,levels,goals``
had passed the four audits and levels, which the clean ``make signoff`` of
``185b2a7`` had not reported.
