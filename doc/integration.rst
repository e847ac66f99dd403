Integration notes
=================

These notes are for the chip team that places Stuttgart-MTNA. The chip carries
four copies of the block, each a strip with its client PHY column to the north
and the OAM engine to the south.

Placement and pins
------------------

- Client ports are on the north edge in port order, west to east.
- The MTN lanes are on the east edge.
- APB is on the south edge below the east block. The clock roots of
  ``core_clk``, ``tx_clk`` and ``test_clk`` are on the south edge at mid-strip.
- Signal routing inside the block uses M1 to M7. M8 and M9 carry the block's
  power grid, and chip straps join it there.

Clocks
------

- ``core_clk`` (1.2 GHz) and ``tx_clk`` (390.625 MHz) come from the chip's
  PLLs. Each port's receive clock and each lane's receive clock come from a
  CDR and are asynchronous to everything else.
- Both MTN receive clocks must come from the same far-end transmitter, so they
  share one frequency. The block aligns up to 60 ns of skew between them.
- In scan shift ``test_mode`` selects ``test_clk`` at every root of the block.

Resets
------

Each of the thirteen reset inputs is active low and may be asserted and
released at any time, without sequencing against the others. Each must stay low
for at least 200 ns. The block synchronizes every reset itself. What each reset
alone does is listed in *Stuttgart-MTNA interface*, section Resets.

Software
--------

After ``core_rst_n`` the block passes every frame of a port to client 0, with
the default slot table (slot s to port s mod 8) at both ends of the link. The
slot table is changed by writing the standby copies at both ends and then
``TABLE_SWITCH`` at the transmitting end; the check result and the copy in use
can be read back from the same register. An access that arrives during core
reset, or before the core side has started, completes at once with PSLVERR and
should be repeated.

Views
-----

``make`` builds the hand-off views under ``build/``: the GDS, the LEF abstract
of the block, Liberty timing views per corner, the netlist, SPEF, and the
constraints of both modes (``func`` and ``shift``). Figures that rest on the
SRAMs' typical-only models are estimates.
