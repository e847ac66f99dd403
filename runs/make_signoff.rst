``make signoff`` from a clean checkout
======================================

Commit ``185b2a7``
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``185b2a7`` with an empty ``build/``, at eight threads. It
built the partition (run ``partition_s18a``) and the top (run ``top_s18d``),
both DEFs byte for byte as the working tree's builds of the same scripts, ran
the sign-off command on each, and every own check. The lines below are
excerpts of its output::

    PASS port_layout
    PASS top_layout
    PASS port_scan_shift
    PASS top_scan_shift
    PASS port_four_state
    PASS top_four_state
    PASS flat_timing shift slow
    PASS flat_timing shift fast
    PASS flat_timing
    PASS clock_tree func slow
    PASS clock_tree func fast
    PASS clock_tree
    PASS clock_slew shift slow
    PASS clock_slew shift fast
    PASS clock_slew
    PASS crossing_report
    PASS port_compare_models
    PASS top_compare_models
    PASS port_floorplan
    PASS top_floorplan
    PASS port_slvt
    PASS top_slvt
    PASS port_equiv
    PASS top_equiv
    PASS rejects
    PASS port_signoff

Every own check passed. The partition's whole run::

    SIGNOFF PASS mtna_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with setup +9.7 ps (functional, slow corner) and hold +4.9 ps (shift, fast
corner), mutants 93% and 70%, coverage 98.0% of lines and 93.6% of branches,
IR drop 0.21% on VDD and 0.20% on VSS, and 24.0 mW on the workload.

The top's whole run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  crossings    10 of 10 items passed, 291 s
    PASS  lvs          7 of 7 items passed, 969 s
    PASS  parasitics   3 of 3 items passed, 1088 s
    PASS  electrical   13 of 13 items passed, 1088 s
    PASS  slack        45 of 45 items passed, 1095 s
    PASS  corners      11 of 11 items passed, 1097 s
    PASS  equiv        6 of 6 items passed, 1921 s
    PASS  coverage     3 of 3 items passed, 2196 s
    PASS  bench        28 of 28 items passed, 2923 s
    PASS  power        15 of 15 items passed, 3330 s
    PASS  ir           2 of 2 items passed, 3706 s
    PASS  rtl          6 of 6 items passed, 4024 s
    PASS  macros       27 of 27 items passed, 4540 s
    PASS  gatesim      24 of 24 items passed, 4564 s
    FAIL  routing      5 of 6 items passed, 5302 s
    PASS  mutants      2 of 2 items passed, 6232 s
    PASS  drc          3 of 3 items passed, 6487 s

with setup +34.0 ps (functional, slow corner) and hold +9.8 ps (shift, fast
corner), IR drop 1.38% on VDD and 1.21% on VSS. The routing check's 7 faults
are described in ``runs/closure_round7.rst``; the commit had no pending row for
them, so the check failed where it now reads open. The SDC audits, levels and
goals had not reported after 2 hours, when this record was written, so the
run has no verdict, and ``runs/signoff.csv`` holds this run's partition
figures and the earlier top rows.


Commit ``d41420b``
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``d41420b`` with an empty ``build/``, at eight threads. It built the partition
(run ``partition_s16b``) and the top (run ``top_s16k``), both DEFs byte for
byte as the working tree's builds of the same scripts, ran the sign-off
command on each, and every own check. The lines below are excerpts of its
output::

    PASS port_layout
    PASS top_layout
    PASS port_scan_shift
    PASS top_scan_shift
    PASS port_four_state
    PASS top_four_state
    PASS flat_timing
    PASS clock_tree
    PASS clock_slew
    PASSED: 38 buses at both corners
    PASS crossing_report
    PASS port_compare_models
    PASS top_compare_models
    PASS port_floorplan
    PASS top_floorplan
    PASS port_slvt
    PASS top_slvt
    PASS port_equiv
    PASS top_equiv
    PASS rejects
    PASS port_signoff

Every own check passed. The partition's whole run::

    SIGNOFF PASS mtna_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with setup +16.9 ps (functional, slow corner) and hold +1.3 ps (shift, fast
corner), 23.3 mW. The partition's mutant survivors are those named in the
verification notes. The top's whole run had not finished when
these records were written, about 35 minutes into it. These checks had
reported::

    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  design       14 of 14 items passed, 199 s
    PASS  crossings    10 of 10 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 500 s
    PASS  lvs          7 of 7 items passed, 692 s
    PASS  bench        28 of 28 items passed, 1130 s
    PASS  coverage     3 of 3 items passed, 1252 s
    PASS  electrical   13 of 13 items passed, 1268 s
    PASS  parasitics   3 of 3 items passed, 1268 s
    PASS  slack        45 of 45 items passed, 1273 s
    PASS  corners      11 of 11 items passed, 1273 s
    PASS  power        15 of 15 items passed, 1490 s
    PASS  rtl          6 of 6 items passed, 1739 s
    PASS  macros       27 of 27 items passed, 1777 s
    PASS  ir           2 of 2 items passed, 1834 s
    PASS  gatesim      24 of 24 items passed, 2068 s

Figures: setup +12.9 ps (functional, slow corner) and hold +10.4 ps (fast
corner), IR drop 1.34% on VDD and 1.21% on VSS (``runs/mtna_top_ir.png``,
drawn by ``make ir_map`` from this run's IR results). Routing, DRC, mutants,
the SDC audits (clocks, constrained, exceptions, sdc), levels and goals had
not reported, and the steps ``top_signoff`` and ``top_ir_map`` had not
ended, so this ``make signoff`` has no closing line. The egress goal is known
to stay open, since the RTL and bench are those of the earlier runs.
``runs/signoff.csv`` holds the partition's figures from this run, written by
its ``--record``; its top lines are still those of ``top_s15c``.

Commit ``eb745e2``
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``eb745e2`` with an empty ``build/``, at eight threads. It built the partition
(run ``partition_release``: DEF byte for byte as before) and the top (run
``top_s15c``: DEF byte for byte as the working tree's build of the same
scripts), ran the sign-off command on each, and every own check. The lines
below are excerpts of its output.

::

    PASS port_layout
    PASS top_layout
    PASS port_scan_shift
    PASS top_scan_shift
    PASS port_four_state
    PASS top_four_state
    PASS flat_timing shift slow
    PASS flat_timing shift fast
    PASS flat_timing
    PASS clock_tree
    PASS clock_slew
    PASSED: 38 buses at both corners
    PASS crossing_report
    FAIL mtna_port slow: 12 of 5719 arcs over their tolerance or unread
    FAIL port_compare_models
    FAIL mtna_top slow: 162 of 9563 arcs over their tolerance or unread
    FAIL top_compare_models
    PASS port_floorplan
    PASS top_floorplan
    PASS port_slvt
    PASS top_slvt
    PASS port_equiv
    PASS top_equiv
    PASS rejects
    PASS port_signoff
    PASS top_ir_map
    20 passed, 2 failed

The partition's whole run::

    SIGNOFF PASS mtna_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with setup +16.4 ps and hold +7.0 ps over both modes and the three corners, as
in ``partition_release``. The top's whole run::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        28 of 28 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       27 of 27 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          33 of 33 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        4 of 5 items passed
            fail bench_egress_gbps: 199.99 (at least 200)
    SIGNOFF OPEN mtna_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures: setup +21.2 ps and hold +10.4 ps over both modes and the three
corners, IR drop 1.34% on VDD and 1.21% on VSS, 67,475 synthesized cells,
460.7 mW, mutants 27 of 30 and 16 of 20 with the survivors named in the
verification notes. The top's only open item is the egress goal. The top took
2 h 16 min, most of it in the SDC audits, and the whole ``make signoff`` about
3 h 12 min.

Two own checks fail, on the timing models' fit, whose cause is in
*Stuttgart-MTNA timing models*. An earlier ``make signoff`` of commit
``faac595`` (run ``top_s15a``) was stopped after its own checks, all of which
passed but the model fit, and the partition's whole run (SIGNOFF PASS), to
start the run above.

Commit ``7298ef5``
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``7298ef5`` with an empty ``build/``, at eight threads. It built the partition
(run ``partition_release``: DEF and abstract byte for byte as in the working
tree) and the top (run ``top_s14c``: DEF byte for byte as the working tree's
build of the same scripts), ran the sign-off command on each, and every own
check. The lines below are excerpts of its output.

::

    PASS port_layout
    PASS top_layout
    PASS port_scan_shift
    PASS top_scan_shift
    PASS port_four_state
    PASS top_four_state
    FAIL test_clk: hold WNS -10.3 ps over 1 endpoints, worst at u_port5/u_rx.u_buffer.u_fifo.storage[21][1]$_DFFE_PP_/SI
    FAIL test_clk: hold WNS -9.8 ps over 18 endpoints, worst at u_port5/u_rx.u_buffer.u_fifo.storage[21][1]$_DFFE_PP_/SI
    FAIL flat_timing
    FAIL core_clk: skew 162.2 ps over 120 ps, from u_egress.u_buffer.g_bank[1].g_payload[1].u_payload.u_macro/clk to u_lanes.u_mtn0_tx.u_fifo.storage[0][209]$_DFFE_PP_/CLK
    FAIL clock_tree
    PASS clock_slew
    PASSED: 38 buses at both corners
    PASS crossing_report
    FAIL mtna_port slow: 12 of 5719 arcs over their tolerance or unread
    FAIL port_compare_models
    FAIL mtna_top slow: 157 of 9563 arcs over their tolerance or unread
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
    17 passed, 5 failed

The partition's whole run::

    SIGNOFF PASS mtna_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with setup +16.4 ps and hold +7.0 ps over both modes and the three corners, as
in ``partition_release``. The top's whole run::

    FAIL  placement    3 of 4 items passed
            fail legal: check_placement: region placement (4): u_lanes.u_mtn1_tx.u_fifo.rd_gray[0]$_SDFFE_PP0P_, u_lanes.u_mtn1_tx.u_fifo.rd_gray[1]$_SDFFE_PP0P_ and 2 more
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        28 of 28 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row mtna_top:ir: remove the row
    PASS  macros       27 of 27 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M4: 8 in routing/violations.txt: _023960_ and inst:u_port7 at 438.016 120.948 um, ...
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row mtna_top:drc: remove the row
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          33 of 33 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        4 of 5 items passed
            fail bench_egress_gbps: 199.99 (at least 200)
    SIGNOFF FAIL mtna_top (not signed off): 23 passed; failed: placement, ir, drc; open: routing, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures: setup +21.9 ps and
hold +9.7 ps over both modes and the three corners, mutants 27 of 30 and 16
of 20, coverage 99.2% of lines and 98.3% of branches, 67,475 synthesized
cells, 459.3 mW, IR drop 1.34% on VDD and 1.22% on VSS. The check of the
levels read exactly one partition run, the one of this ``make signoff``.

The top's placement check failed on overlapping Gray regions, which the next
commit cures (run ``top_s14d``). The IR and DRC checks found nothing under
the rows that the pending list still had for them, so those rows are gone
from it.
The causes of the other misses are in ``runs/closure_round3.rst``.

Commit ``79e9456`` (release 1.0)
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``79e9456`` with an empty ``build/``. It built both levels from the RTL to GDS
and their hand-off views (runs ``partition_release`` and ``top_release``),
ran the sign-off command on each and every own check, and recorded both
sign-off runs in ``runs/signoff.csv``. The layouts it built equal, DEF for
DEF, the ones that the flow had built in the working tree at eight threads.
The lines below are excerpts of its output (``build/signoff/*.log``).

Steps
~~~~~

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
~~~~~~~~~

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
~~~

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
