Whole sign-off runs
===================

The latest whole run of the top is that of run ``top_s19f``, made from the
working tree with ``--record`` (``runs/closure_round8.rst``):
SIGNOFF FAIL with 27 checks passed, routing, DRC, LVS, IR, mutants, the SDC
audits, levels and goals among them, and slack failed on one functional setup
endpoint at the slow corner (-0.77 ps), which stands in ``signoff/pending``.
The partition's latest is that of the ``make signoff`` from a clean checkout
of commit ``185b2a7``, on run ``partition_s18a``, which is still its layout
(``runs/make_signoff.rst``): it ends in SIGNOFF PASS with 26 checks. The
top's run in that ``make signoff``, on ``top_s18d``, had passed 21 checks and
failed routing on 7 end-of-line keep-out faults, and its SDC audits, levels
and goals passed in a later run with ``--only`` on the same layout. Before
them came the sixth round's runs on
``partition_s17a`` and ``top_s17h``, made from the working tree with
``--record`` (``runs/closure_round6.rst``), and the ``make signoff`` from a
clean checkout on runs
``partition_s16b`` and ``top_s16k`` (``runs/make_signoff.rst``): the
partition ended in SIGNOFF PASS (26 checks),
and the top's run had passed 19 of its checks, setup, hold, LVS and IR among
them, when the records were written, with routing, DRC, mutants, the SDC
audits, levels and goals still to report. Before them came the ``make
signoff`` on ``top_s15c`` (SIGNOFF OPEN, the egress goal alone open), the
second one on ``top_s14c``, the layout checks of ``top_s14d``
(``runs/closure_round3.rst``), the whole run of ``top_round2``
(``runs/closure_round2.rst``) and the first ``make signoff`` on
``partition_release`` and ``top_release``. The runs below are those of the
first full pass.

Both levels had whole runs of the sign-off command on their final routed
layouts: the partition of run ``partition_closure`` and the top of run
``top_final``. The partition is signed off; the top is not. The lines below are excerpts of
the reports, and every open item stands in ``signoff/pending``. Each run was
made from a clean checkout of its commit with ``build/`` linked to the routed
levels, with ``--record``, so that its figures are in ``runs/signoff.csv``.

Partition
---------

``signoff run signoff/mtna_port.toml -j 2 --record --out build/signoff/mtna_port``
on the unchanged partition layout, with the GDS that the partition's whole runs
have judged since ``partition_closure`` (the GDS merge script changed in this
round, and its output for the partition equals that file cell by cell). Every
check passed, in both modes at the slow, typical and fast corners::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mtna_port: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

with placement, size, structure, design, grid, parasitics, corners, power, rtl
and exceptions. ``lock`` was not applicable in that checkout, which has
nothing to compare the limits with; ``--only lock`` from the working tree passed
it, 2 of 2, at both levels. The partition is signed off.

Its record gives setup +16.4 ps (functional, slow corner), hold +6.6 ps (shift,
fast corner), 35,559 synthesized cells, 23.0 mW and an IR drop of 0.23%.

Top
---

``signoff run signoff/mtna_top.toml -j 8 --record`` on the top of run
``top_final`` (commit ``704f98c``)::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        45 of 45 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        27 of 27 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  macros       27 of 27 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    OPEN  electrical   12 of 13 items passed
    OPEN  ir           0 of 2 items passed
    OPEN  routing      5 of 8 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  goals        3 of 4 items passed
    FAIL  levels       0 of 1 items passed
            fail mtna_port: /var/cache/mtna/build/so_port_full4/report.json says FAIL
    SIGNOFF FAIL mtna_top (not signed off): 22 passed; failed: levels; open: mutants, routing, ir, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

with size, grid, parasitics, corners, rtl and power. Its record gives setup
+21.3 ps and hold +6.5 ps, 67,442 synthesized cells, 461 mW and 1.15 m of wire.
The levels check read an older, unfinished partition run that had judged the
same GDS, not the one above. With that folder moved out of ``build/``,
``--only levels`` passes (1 of 1); every other miss of the run has its row in
``signoff/pending``. No whole run printed that combination.

Open or failed, each with its row in ``signoff/pending``:

- electrical: 1,059 client ports run straight to partition pins with no
  top-level buffer, since no rows run over the partitions. The scan-input slew
  of 1.23 ns and the scan-enable slew of 0.375 ns of run ``top_closure`` are
  gone::

      fail port_buffers: 1059 ports meet logic with no buffer or pad between: port0_rx_ctrl[0], ...

- ir, down from 2.46% and 2.03%, and worst now at the deskew register files,
  whose macro grid has fewer V6 cuts::

      fail drop/VDD: 2.2056 % (at most 1.5), 15.4 mV at u_lanes.u_mtn0_rx.g_macro[2].u_rf.u_macro (727.72, 123.024)
      fail drop/VSS: 2.066 % (at most 1.5), 14.5 mV at u_lanes.u_mtn0_rx.g_macro[1].u_rf.u_macro (727.72, 141.696)

- routing: the end-of-line faults at the partition pins (the flow's router
  check has 10 violations, as in ``top_closure``)::

      fail rules/Lef58EolKeepOut/M4: 3960 ... _025601_ and inst:u_port4 at 310.636 14.208 um
      fail rules/Lef58EolKeepOut/M5: 1148 ...
      fail rules/Lef58EolKeepOut/M6: 4710 ...

- mutants: 24 of 30 (80%) against 85%; control 16 of 20 meets its bar.

- goals: egress throughput 199.96 Gb/s against 200.

Slack now passes in both modes at every corner (it missed setup by 44.6 ps and
shift hold by 13.1 ps in ``top_closure``), and DRC passes on the deck's draw of
281 of the die's 1,404 windows (48,860 V6 spacing markers, 282 M5 bends and one
V4 spacing marker before).

An earlier start of this run on the same layout (``so_top_final``) found LVS
failing on the GDS merge's via names (``runs/top_closure.rst``), and failed
slack and drc only on pending rows that no longer had a failure under them;
its timing audits stopped when the disk filled up. The GDS was merged again
and the run above started afresh.

Own checks on the routed levels
-------------------------------

============================== ====================================================
Check                          Result (run ``top_final``)
============================== ====================================================
``make scan_shift``            80 of 80 top chains and 8 of 8 partition chains pass
``make four_state``            no unknown control output after reset, both levels
``make clock_tree``            pass: core_clk 405 to 585 ps, skew 107 ps;
                               tx_clk 364 to 454 ps, skew 29 ps (slow corner)
``make crossing_report``       fail: lane 1 deskew write pointer spreads 294.3 ps
                               at the slow corner against 150 ps (134.9 ps at the
                               fast corner passes); the other 37 buses pass
``make flat_timing``           fail: functional setup and hold pass at both
                               corners; shift hold -6.6 ps (slow) and -16.5 ps
                               (fast) at the partitions' crossing synchronizers;
                               one endpoint without a hold check
``make LEVEL=mtna_top equiv``  pass in CI's dry run of commit ``704f98c``
============================== ====================================================

The partition's figures from its own checks are those of
``partition_closure``; its layout did not change.
