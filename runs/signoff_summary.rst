Whole sign-off runs
===================

Both levels had a whole run of the sign-off command on their routed layouts:
``signoff run signoff/mtna_port.toml -j 4 --record`` on the partition of run
``partition_closure``, and ``signoff run signoff/mtna_top.toml -j 4 --record``
on the top of run ``top_routing``. Neither is signed off. The lines below are
excerpts of the reports; every open item stands in ``signoff/pending``.

Partition
---------

Every layout and timing check passed, in both modes at the slow, typical and
fast corners::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    9 of 9 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.030185 hold_slack_ns=0.006091 synth_cells=35370 power_mw=23.006

The bench, coverage, gatesim and mutant checks of that run read the bench
while its last checks were being written, and failed in the ``errors`` run.
With the final bench, CI's run of the function checks passes bench and
coverage, and the mutant check gives::

    OPEN  mutants      1 of 2 items passed
          fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

A separate run of ``--only bench,gatesim`` on the final bench passed::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      22 of 22 items passed

So the partition's only open item is the mutant bar of the whole draw.

Top
---

The top's run was still in its DRC windows and its timing audits after 2 h
40 min when the session had to land, so drc, clocks, sdc, constrained,
exceptions, mutants, levels and record have no verdict from it. The mutant
figure below comes from CI's run of the function checks.


The top passed placement, size, grid, design, LVS, equivalence, coverage,
parasitics, corners, bench, rtl, power, macros and gatesim (22 of 22). It
failed:

- structure: six APB inputs that the slave does not decode (``apb_paddr[1:0]``,
  ``apb_penable``, ``apb_pprot``). They are now listed under ``[[allow]]``
  with their reasons; the next run will judge them.
- crossings: the APB request and acknowledge crossing and the reset pins of
  the partitions had no ``[[crossing]]`` entry. Both are now listed.
- electrical::

      fail slew/func/SS: 71 pins over; worst u_lanes.u_mtn0_tx.u_fifo.storage[2][9]$_DFFE_PP_/SI 1.312 ns (at most 0.32)
      fail port_buffers: 1060 ports meet logic with no buffer or pad between: port0_rx_ctrl[0] ...

  The scan hops of the top's own chains are long wires that placement did
  not repair. The client ports are wired straight to the partitions on
  purpose (run ``top_routing``), which this check does not accept.
- slack, shift mode only; the functional mode met setup and hold at every
  corner::

      fail removal/shift/SS: -0.25333 ns, mtn0_rx_rst_n to u_mtn0_rx_reset_sync.stage1$_DFF_PN0_/RESETN; 6 of 15 endpoints miss
      fail hold/shift/SS: -0.018199 ns, mtn0_rx_data[262] to u_lanes.u_mtn0_rx.captured[262]$_DFF_P_/D; 37 of 53022 endpoints miss

- routing: beside the router's 12 violations, sign-off counts end-of-line
  keep-out faults where the top's wires end next to the partitions' edge
  shapes, which the partition's abstract shows in detail within 2 um of its
  edge::

      fail rules/Lef58EolKeepOut/M4: 3960 ... _025601_ and inst:u_port4 at 310.636 14.208 um
      fail rules/Lef58EolKeepOut/M5: 1148 ...
      fail rules/Lef58EolKeepOut/M6: 4708 ...

- ir::

      fail drop/VDD: 5.5273 % (at most 1.5), 38.7 mV at u_lanes.u_mtn0_rx.g_macro[2].u_rf.u_macro (727.72, 123.024)
      fail drop/VSS: 5.1816 % (at most 1.5), 36.3 mV at u_lanes.u_mtn0_rx.g_macro[1].u_rf.u_macro (727.72, 141.696)

Own checks on the routed levels
-------------------------------

============================== ====================================================
Check                          Result
============================== ====================================================
``make scan_shift``            80 of 80 top chains and 8 of 8 partition chains pass
``make four_state``            no unknown control output after reset, both levels
``make clock_tree``            pass: core_clk 451 to 587 ps, skew 59 ps;
                               tx_clk 356 to 463 ps, skew 46 ps (slow corner)
``make crossing_report``       fail: deskew write pointers spread 356 and 288 ps
                               (slow), 167 ps (fast), against 150 ps
``make flat_timing``           fail: func setup -15.9 ps (one reset release),
                               shift hold -280 ps (slow), -151 ps (fast)
``make LEVEL=mtna_top equiv``  pass, routed top against the RTL
============================== ====================================================
