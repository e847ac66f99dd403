Clock gating, eight and sixteen chains
======================================

This run brought in the clock gates that synthesis infers for enabled
registers, eight scan chains in the partition and sixteen at the top. Both
levels were placed on the first-round outline height and timed at the slow
corner with ideal clocks.

Cause and fix
-------------

Synthesis now gates every enable that holds eight register bits or more with
an ``ICGx1_ASAP7_75t_R``. It ties each gate's test enable low, so the scan
stage moves every SE pin onto ``scan_en``, and the stitch traces a flop's
domain through the gate to its root. The partition got 278 gates and the top
1,271.

The first top placement failed on a single path::

    Startpoint: scan_lockup_15_3 (negative level-sensitive latch clocked by mtn1_rx_clk)
    Endpoint: u_apb.prdata[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by apb_clk)
              -363.52   slack (VIOLATED)

The path ends on a scan input. The scan flop keeps an unconditional setup arc
on SI, so case analysis on ``scan_en`` does not remove it, and the lockup
latch joins two asynchronous clocks that no bound covered. We gave every path
through a lockup latch the crossing bound (700 ps, ignoring clock latency)
and removed its hold check, in a constraint file of its own that is read once
the chains exist. No clock group was used.

A chain of the partition ended on ``u_tx_buffer.u_sync_threshold.stage1[3]``.
The stitch compared names without the escape characters that the database
keeps, so the rule missed it. The match now allows them, and the floorplan
check tests the last flop of every chain.

Results
-------

========================== ============== ============== ============== ==============
Figure                     Port, before   Port, after    Top, before    Top, after
========================== ============== ============== ============== ==============
Synthesized cells          44,866         34,569         88,480         73,942
Registers                  12,521         10,732         22,736         21,758
Placed cells               51,372         40,669         137,215        118,579
Scan chains, longest       4, 3,128       8, 1,341       8, 2,841       16, 1,360
Placed WNS (ps)            +51.1          +50.3          -347.9         -363.5
Placed WNS, core_clk (ps)  +51.1          +50.3          -213.8         +45.3
========================== ============== ============== ============== ==============

"Before" is the first placement of both levels. The lockup bound came in with
the next run, on the new outline, and no path through a lockup latch was
among the failing ones there.

Not checked
-----------

- The gates' enable timing is estimated with ideal clocks. Clock gating
  checks at the gates' latches are timed only once a tree is built.
- Shift-mode timing of the gated registers has not been run.
