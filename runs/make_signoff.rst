``make signoff`` from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``79e9456`` with an empty ``build/``. It built both levels from the RTL to GDS
and their hand-off views (runs ``partition_release`` and ``top_release``),
ran the sign-off command on each and every own check, and recorded both
sign-off runs in ``runs/signoff.csv``. The layouts it built equal, DEF for
DEF, the ones that the flow had built in the working tree at eight threads.
The lines below are excerpts of its output (``build/signoff/*.log``).

Steps
-----

::

    PASS port_layout
    PASS top_layout
    PASS port_scan_shift
    PASS top_scan_shift
    PASS mtna_port: 11 control outputs known for 200 core cycles
    PASS mtna_top: 21 control outputs known for 300 core cycles and one APB read
    FAIL test_clk: hold WNS -6.9 ps over 34 endpoints, worst at port3_tx_data[62]
    FAIL flat_timing
    FAIL core_clk: insertion 660.5 ps over 650 ps at u_egress.u_reassembly.stage_block[1][1][16]$_DFFE_PP_/CLK
    FAIL clock_tree
    PASS clock_slew
    FAIL u_lanes.u_mtn0_tx.u_fifo.rd_gray: slow spread 153.7 ps over 150 ps
    FAIL crossing_report
    FAIL mtna_port slow: 12 of 5719 arcs over their tolerance or unread
    FAIL port_compare_models
    FAIL mtna_top slow: 184 of 9563 arcs over their tolerance or unread
    FAIL top_compare_models
    PASS port_floorplan
    PASS top_floorplan
    PASS port_slvt
    PASS top_slvt
    PASS port_equiv
    PASS top_equiv
    PASS rejects
    PASS port_signoff
    FAIL top_signoff
    PASS top_ir_map
    16 passed, 6 failed

The failing own checks stand in ``signoff/pending`` with their causes
(``runs/closure.rst``).

Partition
---------

::

    PASS  lvs          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mtna_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with placement, size, structure, design, grid, parasitics, corners, power,
exceptions, clocks, constrained, sdc, rtl and goals. ``lock`` has nothing to
compare with in a clone outside the project's workplace. Figures: setup
+16.4 ps and hold +7.0 ps over both modes and the three corners, IR 0.21% on
VDD and 0.22% on VSS, mutants 28 of 30 and 15 of 20, coverage 98.2% of lines
and 93.8% of branches, 35,559 synthesized cells, die 9,727.8 um2, 22.8 mW.

Top
---

::

    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_rst_n
    PASS  slack        45 of 45 items passed
    PASS  bench        28 of 28 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 7.3539 % (at most 1.5), 51.5 mV at port5_tx_data_62__buffer861 (367.929, 171.45)
            fail drop/VSS: 3.4524 % (at most 1.5), 24.2 mV at rebuffer13546 (526.878, 171.18)
    PASS  gatesim      24 of 24 items passed
    OPEN  routing      5 of 8 items passed
            fail rules/Lef58EolKeepOut/M4: 1192 ... _023065_ and inst:u_port7 at 497.260 21.312 um
            fail rules/Lef58EolKeepOut/M5: 14 ... inst:u_port1 and port1_rx_clk at 65.328 170.219 um
            fail rules/Lef58EolKeepOut/M6: 410 ... _023371_ and inst:u_port7 at 438.016 16.144 um
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (498.88, 171.15) in mtna_top, (498.88, 171.21) in mtna_top
            fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (437.65, 10.38) in mtna_top
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          33 of 33 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        4 of 5 items passed
    SIGNOFF FAIL mtna_top (not signed off): 23 passed; failed: drc, electrical; open: routing, ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

with placement, size, structure, design, grid, parasitics, corners, rtl,
power and macros. Figures: setup +7.7 ps and hold +6.5 ps over both modes
and the three corners, mutants 27 of 30 and 16 of 20, coverage 99.2% of lines
and 98.3% of branches, 67,475 synthesized cells, die 132,713.5 um2, 462.3 mW.
The run's pending list lacked rows for the DRC markers and ``apb_rst_n``,
which were first seen here, so those two checks fail rather than stay open;
the pending list now has both. The check of the levels read exactly one
partition run, the one of this ``make signoff``. The IR map of this run is
``runs/mtna_top_ir.png``.
