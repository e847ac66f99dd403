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
the routed levels. Two earlier starts on this layout were ended by the
machine running out of memory beside other runs.

Passed::

    PASS  structure    7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        27 of 27 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  macros       27 of 27 items passed

with placement, size, design, grid, parasitics, corners, rtl and power.
Open or failed, each with its row in ``signoff/pending``:

- slack: the functional mode misses setup on one path, and shift mode
  misses hold on the lane inputs. The shift-mode removal miss of run
  ``top_routing`` (-253 ps) is gone::

      fail setup/func/SS: -0.044576 ns, u_port7/ibus_out_rsp_valid to u_config_master.response_data[11]$_DFFE_PP_/D; 6 of 53611 endpoints miss
      fail hold/shift/FF: -0.013081 ns, mtn0_rx_data[210] to u_lanes.u_mtn0_rx.captured[210]$_DFF_P_/D; 366 of 53022 endpoints miss

- electrical::

      fail slew/func/SS: 63 pins over; worst u_egress.u_reassembly.decode_block[0][7]$_DFF_P_/SI 1.232 ns (at most 0.32)
      fail port_buffers: 1059 ports meet logic with no buffer or pad between

- ir, down from 5.53% and 5.18%::

      fail drop/VDD: 2.4567 % (at most 1.5), 17.2 mV at sram_clock_12 (693.468, 76.95)
      fail drop/VSS: 2.0317 % (at most 1.5), 14.2 mV at clkbuf_4_1_0__029402_ (683.262, 79.38)

- routing: 10 router violations, and the end-of-line faults at the partition
  pins::

      fail rules/Lef58EolKeepOut/M4: 3960 ... _025601_ and inst:u_port4 at 310.636 14.208 um
      fail rules/Lef58EolKeepOut/M6: 4716 ...

- drc, on 281 of the die's 1,404 windows::

      fail rule/M5.AUX.3: 282 of 'M5 may not bend' at (0.68, 157.66) in mtna_top ...
      fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (497.27, 135.95) in mtna_top
      fail rule/V6.S.1-2-3: 48860 of 'Min. spacing between V6 : 45nm' at (510.56, 93.69) in mtna_top ...

- mutants: 24 of 30 (80%) against 85%; control 16 of 20 meets its bar.

The timing audit of the functional mode at the slow corner was still running
after 1 h 45 min when this record was written, so clocks, sdc, constrained,
exceptions, levels and record have no verdict from this run; the shift-mode
audit had finished. In the earlier partition and top runs those audits
took about 90 minutes each.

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
