Outline at 4.5:1
================

The first-round outline kept the plan's partition height of 141 um and sized
the east block by area, which gave a strip of 6.2:1. From this round the flow
fixes the aspect and derives the height from the measured areas, as the
specification's Floorplan section sets out.

Cause and fix
-------------

We first derived the height from the netlists of the clock-gating run
(partition 6,363 um2 and top 13,360 um2 after the scan swap) and set the
partitions to 595 rows (160.65 um). Both levels met at placement on it. The
RTL then grew while the round went on, to 6,582 um2 in the partition, so the
partitions became 60.48 um wide and took 2,000 um2 from the east block. The
top then started at 64.4% against 62% and missed badly::

    Startpoint: u_ingress.u_calendar.out_full$_DFFE_PP_
    Endpoint: u_ingress.u_calendar.owner[1]$_DFF_P_
              -121.21   slack (VIOLATED)
    Startpoint: u_lanes.u_mtn1_tx.ready$_DFF_P_
    Endpoint: u_ingress.u_calendar.owner_enabled$_DFF_P_
              -120.21   slack (VIOLATED)

The calendar and the scheduler sit in the east block between the macro
columns, where the extra 2.4 points of crowding pushed their cones apart. We
re-derived the height from the new areas, which gave 600 rows (162.00 um), and
placed again. The floorplan check now holds the starting utilization within
one point of the target, so the next growth of this size stops CI instead of
passing silently.

Results
-------

============================== ============== ============== ==============
Figure                         595 rows       595 rows,      600 rows
                                              grown RTL
============================== ============== ============== ==============
Partition core (um)            58.32 x 160.65 60.48 x 160.65 60.05 x 162.00
Top core (um)                  764.6 x 169.8  764.6 x 169.8  770.7 x 171.2
East block width (um)          280.8          263.5          273.0
Partition starting util.       67.9%          67.4%          67.7%
Top starting util.             62.1%          64.4%          62.1%
Top placed util.               68.5%          71.0%          68.3%
Top placed WNS, core_clk       +19.8 ps       -121.2 ps      +26.0 ps
Top placed TNS                 0              -7,653 ps      0
Partition placed WNS           +50.4 ps       +45.0 ps       +40.8 ps
============================== ============== ============== ==============

Placed utilization counts tap cells in the first two columns only.

Worst paths after the fix::

    Startpoint: u_ingress.u_calendar.sent_valid$_DFF_P_
    Endpoint: u_ingress.u_calendar.slot_distance[28]$_DFFE_PP_
               26.03   slack (MET)
    Startpoint: ibus_in_valid (input port clocked by core_clk)
    Endpoint: u_stop_ingress.out_line[106]$_DFF_P_
               40.81   slack (MET)

Not checked
-----------

- Timing is the placement estimate with ideal clocks. No tree or routing has
  been built at either level.
- The top's slack depends on the east block's crowding. The calendar and
  scheduler paths keep under 30 ps after placement and need SLVT cells
  (12.5% of the top), so a few more points of utilization will break them
  again.
