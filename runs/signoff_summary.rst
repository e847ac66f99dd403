Whole sign-off runs
===================

Both levels had whole runs of the sign-off command on their final routed
layouts: the partition of run ``partition_closure`` and the top of run
``top_closure``. Neither level is signed off. The lines below are excerpts of
the reports, and every open item stands in ``signoff/pending``.

Partition
---------

``signoff run signoff/mtna_port.toml -j 4`` ran every check on the final
bench and the unchanged partition layout, except drc, gatesim and mutants,
which a run beside it ended when the machine ran out of memory. Those three
ran again with ``--only drc,mutants,gatesim``. Every check passed, in both
modes at the slow, typical and fast corners::

    PASS  lock         2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    9 of 9 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed

The figures of the earlier whole run of the same layout (``--record``, in
``runs/signoff.csv``) are setup +30.2 ps, hold +6.1 ps, 35,370 synthesized
cells and 23.0 mW.

Top
---

``signoff run signoff/mtna_top.toml -j 8 --record`` on the top of run
``top_closure``, from a clean checkout of its commit with ``build/`` linked to
the routed levels. Its figures are in ``runs/signoff.csv``.

TOP_RESULTS

Own checks on the routed levels
-------------------------------

============================== ====================================================
Check                          Result
============================== ====================================================
``make scan_shift``            80 of 80 top chains and 8 of 8 partition chains pass
``make four_state``            no unknown control output after reset, both levels
``make clock_tree``            pass: core_clk 448 to 604 ps, skew 81 ps;
                               tx_clk 363 to 455 ps, skew 31 ps (slow corner)
``make crossing_report``       fail: lane 1 deskew write pointer spreads 327.7 ps
                               (slow) and 175.7 ps (fast) against 150 ps; the other
                               37 buses pass
``make flat_timing``           fail: func setup -48.1 ps (configuration response)
                               and -60.9 ps (reset release bound into u_port0);
                               shift hold -26.2 ps (slow), -34.5 ps (fast); one
                               endpoint without a hold check
``make LEVEL=mtna_top equiv``  pass in CI's dry run of the final flow
============================== ====================================================
