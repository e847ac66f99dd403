First placement of both levels
==============================

This was the first run of the whole flow on the full RTL, with the partition
hardened once and placed eight times at the top. Both levels reached
placement. The figures below are estimates after placement, at the slow corner
with ideal clocks, and the SRAM timing rests on typical-only views.

Results
-------

============================== ================= =================
Figure                         mtna_port         mtna_top
============================== ================= =================
Synthesized cells              44,866            88,480
Registers                      12,521            22,736
Synthesis WNS                  -201.4 ps         -1,881 ps
Core                           73.008 x 140.94   932.688 x 150.12
Placed cells                   51,372            137,215
Utilization after placement    80.9%             68.4%
SLVT share                     3.6%              16.8%
Placed WNS                     +51.1 ps          -347.9 ps
Placed TNS                     0                 -4,616 ps
Scan flops                     12,512            22,721
Longest scan chain             3,128             2,841
Lockup latches                 2                 4
scan_en tree buffers           544               990
============================== ================= =================

The top's cell count includes the eight partition instances and 36 macros.
Top utilization follows the plan's rule, (top cells + SRAMs) / (core -
partition footprints).

Worst paths
-----------

Top, setup::

    Startpoint: scan_lockup_7_3 (negative level-sensitive latch clocked by mtn1_rx_clk)
    Endpoint: u_apb.request_addr[12]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by apb_clk)
            -347.84   slack (VIOLATED)
    Startpoint: u_ingress.u_buffer.in_valid$_SDFF_PP0_
    Endpoint: u_ingress.u_buffer.g_bank[1].u_free_map.candidate_index[1]$_SDFF_PP0_
            -213.83   slack (VIOLATED)

Partition, setup::

    Startpoint: ibus_in_valid (input port clocked by core_clk)
    Endpoint: u_stop_ingress.out_line[15]$_DFF_P_
              51.09   slack (MET)

Diagnosis
---------

- The worst top path runs from a lockup latch into the scan input of an APB
  flop. It exists only through the scan input, which the functional mode never
  uses, but the constraints time it because ``mtn1_rx_clk`` and ``apb_clk``
  are not declared asynchronous to each other. The functional constraints need
  that clock group.
- The free-line search of the ingress buffer (``candidate_index``) misses by
  214 ps after placement and by far more in synthesis. It is a logic depth
  problem of the RTL, which placement cannot repair.
- The partition synthesizes to 6,968 um2, against 4,986 um2 for the plan's
  52 x 141 um at 68%. At 68% the partition is 73.0 um wide, so the strip
  comes to 932.7 x 150.1 um (6.2:1) instead of 680 x 151 um (4.5:1).
- The east block is set by area (331 um) rather than by its macro packing
  (214 um), because the top's own logic is about 88,000 cells against the
  planned 35,000. After placement the top holds 137,200 cells, above the
  110,000 that one sign-off run fits on this machine.
- Partition utilization rises from 68% at the floorplan to 81% after
  placement. The scan flops, the port buffers (about 1,400) and the scan_en
  tree account for most of it.
- Neither level meets the limit of 2,000 flops a chain. With its 12,500 flops
  the partition needs 7 chains, and the top needs 12 for its 22,700 flops.
  The chains are stitched anyway and the stitch report marks them as failed.

Not checked
-----------

- No clock tree, routing, hold repair or parasitic extraction has been run.
- The grid's via pitches between M6 and M7 and between M8 and M9 are set but
  have not been through a DRC deck.
- The partition views used by the top come from the placed partition, so
  their clock arrivals are ideal.
