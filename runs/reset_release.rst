Reset release at the top
========================

This was the first top placement on the 4.5:1 outline (partitions 595 rows
high). Every clock met after placement, but the bound on one reset did not::

    Startpoint: tx_rst_n (input port)
    Endpoint: u_tx_reset_sync.stage3$_DFF_PN0_/RESETN (internal path endpoint)
      25.74   27.47 v rebuffer2858/Y (BUFx3_ASAP7_75t_SL)
      ...
      44.66  718.99 v rebuffer33674/Y (BUFx5_ASAP7_75t_R)
              -21.90   slack (VIOLATED)

Cause and fix
-------------

The ``tx_rst_n`` pin stands at mid-strip beside the clock roots, and the net
reaches the eight partitions and the top's synchronizer 360 um to the east. The
repair brought the path to +13 ps, but legalization then moved its twenty
buffers and took 35 ps back. The pin sits near the middle of its loads
already, so we left the floorplan alone and added a second timing repair after
legalization.

========================== ============ ============
Figure                     Before       After
========================== ============ ============
Placed WNS, path delay     -21.9 ps     +46.7 ps
Placed WNS, core_clk       +31.6 ps     +19.8 ps
Placed TNS                 -65.4 ps     0
Placement run time         74 s         84 s
========================== ============ ============

Not checked
-----------

The estimate uses the platform's signal layer for every wire. The east-west
part of this net can only use M2 to M6 in the control band, so routed delay
may differ.
