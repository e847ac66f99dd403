Stuttgart-MTNA integration notes
================================

The chip carries four copies of ``mtna_top``, for 800G of client traffic. Each
copy is a strip with its client PHY column to the north and the OAM engine,
which owns APB, to the south.

Every figure names the run that gave it, as listed in *Runs* and *Whole
sign-off runs*. The layout figures come from the release runs, ``top_release``
for the top and ``partition_release`` for the partition, and their sign-off
figures from the ``make signoff`` run that built them (``runs/make_signoff.rst``),
where a row names no other run. Figures marked
(e) are estimates, because they rest on the partition's timing model or
abstract, or on the SRAMs' typical-only views and the SRAM power that the
specification assumes.

Outline
-------

==========================  ==============================================  ====================
Item                        Figure                                          Run
==========================  ==============================================  ====================
Die and core                772.848 x 171.72 um, origin at the south-west   ``top_release``
                            corner, core equal to die                       (outline unchanged
                                                                            since ``top_routing``)
Area                        132,713 um2 a copy, 530,854 um2 for four        ``top_release``
Partitions inside           8 of 60.048 x 162.00 um in one row, P0 west     ``partition_release``
Layers used                 M1 to M7 for signals, M8 and M9 for supply,     ``top_release``
                            over the whole outline
Power                       462.3 mW a copy on the workload, ``func``,      ``top_release``
                            typical corner, 0.7 V (e)                       sign-off
==========================  ==============================================  ====================

- Each copy is placed R0. No other orientation was built or checked. A
  mirrored copy would put the lanes on the west edge and move the supply
  straps given below.
- The block uses every layer up to M9 across its outline, so the chip routes
  nothing over it and reaches each pin from outside the edge on the pin's own
  layer.

Pins
----

Pin positions are read from the DEF of run ``top_release`` with
``scripts/pin_table.py build/mtna_top/11_fill.def``. Since run ``top_final``
the lane pins on the east edge and the APB pins have moved by up to 1.2 um,
and every other pin has stayed in place. A position is the pin centre in um
from the south-west corner, in x on the north and south edges and in y on the
east edge. Every pin is 0.024 um wide (0.032 um on M6) and 0.4 um deep. The pitch column gives the usual step, with the smallest and
largest in brackets.

==============  ======================  =====  =====  ========================  ==================  ===================
Prefix          Members                 Edge   Layer  Order                     Position (um)       Pitch (um)
==============  ======================  =====  =====  ========================  ==================  ===================
``port0_rx_``   clk, rst_n              north  M5     clk west of rst_n         3.132, 3.324        0.192
``port0_rx_``   data[63:0], ctrl[7:0]   north  M5     data[0] to data[63],      4.092 to 32.316     0.384 (0.192, 0.960)
                                                      then ctrl[0] to ctrl[7],
                                                      west to east
``port0_tx_``   data[63:0], ctrl[7:0]   north  M5     as the receive data       32.700 to 61.116    0.384 (0.192, 0.960)
``port<p>_``    as port 0               north  M5     as port 0                 port 0's +
                                                                                62.208 p
``mtn1_rx_``    clk, rst_n              east   M4     clk at the south end,     1.164, 84.492
                                                      rst_n at the north end
``mtn1_rx_``    data[263:0]             east   M4     south to north            1.356 to 84.108     0.384 (0.192, 0.384)
``mtn1_tx_``    data[263:0]             east   M6     south to north            1.168 to 84.496     0.384 (0.192, 0.384)
``mtn0_rx_``    clk, rst_n              east   M4     clk at the south end,     87.036, 170.364
                                                      rst_n at the north end
``mtn0_rx_``    data[263:0]             east   M4     south to north            87.228 to 169.980   0.384 (0.192, 0.384)
``mtn0_tx_``    data[263:0]             east   M6     south to north            87.056 to 170.384   0.384 (0.192, 0.384)
``scan_``       in[79:16], out[79:16]   south  M5     under each partition      33.852 to 494.844   see below
(none)          core_rst_n, tx_rst_n,   south  M5     as listed, west to east   365.292 to 366.396  0.384 (0.336, 0.384)
                test_mode, scan_en
``scan_``       in[15:0], out[15:0]     south  M5     in[0] to in[15], then     366.780 to 384.060  0.384 (0.336, 3.120)
                                                      out[0] to out[15], west
                                                      to east
(none)          core_clk, tx_clk,       south  M5     as listed, west to east   386.220 to 387.756  0.768
                test_clk
``apb_``        clk, paddr, penable,    south  M5     as listed, buses from     500.988 to 768.828  2.880
                pprot, prdata, pready,                bit 0, west to east
                psel, pslverr, pstrb,
                pwdata, pwrite, rst_n
==============  ======================  =====  =====  ========================  ==================  ===================

Port p's client pins stand 62.208 um x p east of port 0's (a partition of
60.048 um and a channel of 2.16 um), straight above the partition pins they
reach. Every client data, control and ``rx_rst_n`` pin passes through a buffer
of its own, placed in the 1.08 um gap between the partitions and the north
edge. An input drives a BUFx2_ASAP7_75t_R and an output is driven by a
BUFx4_ASAP7_75t_R, 1,160 buffers in all (``top_release``). Only
``port<p>_rx_clk`` is wired to its partition pin without a buffer. Each
partition's eight scan chains have top pins straight under the partition, in
index order west to east and moved off the M7 straps, so their pitch varies
(0.048 to 3.120 um, usually 1.344 um):

=========  =======================  ====================  =======================  ====================
Partition  Scan inputs              Position (um)         Scan outputs             Position (um)
=========  =======================  ====================  =======================  ====================
P0         ``scan_in[23:16]``       33.852 to 44.652      ``scan_out[23:16]``      47.676 to 59.388
P1         ``scan_in[31:24]``       97.020 to 107.964     ``scan_out[31:24]``      109.452 to 120.300
P2         ``scan_in[39:32]``       159.228 to 170.172    ``scan_out[39:32]``      172.092 to 183.804
P3         ``scan_in[47:40]``       221.436 to 232.380    ``scan_out[47:40]``      234.300 to 246.012
P4         ``scan_in[55:48]``       284.988 to 295.788    ``scan_out[55:48]``      296.508 to 308.220
P5         ``scan_in[63:56]``       345.852 to 356.796    ``scan_out[63:56]``      357.852 to 371.388
P6         ``scan_in[71:64]``       408.060 to 419.004    ``scan_out[71:64]``      420.924 to 432.636
P7         ``scan_in[79:72]``       470.268 to 481.212    ``scan_out[79:72]``      483.132 to 494.844
=========  =======================  ====================  =======================  ====================

Supply
------

The block's grid ends on M9, and the chip's grid joins it there. The 36 VDD and
36 VSS straps on M9 are pins over the full height. The M8 straps under them
run the full width and have pin shapes at the west and east edges too. The
figures are read from the same DEF of run ``top_release`` by the same script,
and the widths and pitches are those set in ``flow/mtna_top/settings.tcl`` for
``flow/mtna_top/grid.tcl``.

=====  =====  ==============  =====  ======  =====================  =====
Net    Layer  Direction       Width  Pitch   Centres (um)           Count
=====  =====  ==============  =====  ======  =====================  =====
VDD    M9     north to south  1.6    21.6    x = 7.2 to 763.2       36
VSS    M9     north to south  1.6    21.6    x = 4.0 to 760.0       36
VDD    M8     west to east    1.6    10.8    y = 5.2 to 167.2       16
VSS    M8     west to east    1.6    10.8    y = 2.0 to 164.0       16
=====  =====  ==============  =====  ======  =====================  =====

The specification allows a static drop of 2% a rail. It gives 0.5% to the
inside of a partition and 1.5% to the top, because the drops of the two levels
add. Each level's drop is measured from its own top supply pins, fed along their
whole length (the partition's M6 pins, the top's M9 pins), at 0.7 V on the
workload's power. The specification keeps no part of the 2% for the chip's
grid, so the drop from the chip's supply to the M9 pins comes on top of the
block's figures unless the chip takes it out of the block's share.

==============  =======  ======================  ======================  =====================
Level           Limit    VDD                     VSS                     Run
==============  =======  ======================  ======================  =====================
``mtna_port``   0.5%     0.21% (1.48 mV)         0.22% (1.52 mV)         ``partition_release``
``mtna_top``    1.5%     7.35% (51.5 mV) (e)     3.45% (24.2 mV) (e)     ``top_release``, missed
==============  =======  ======================  ======================  =====================

In run ``top_release`` the worst points lie in the north gap, at the client
port buffers, whose upper row has its VDD rail under the client pins and takes
few supply vias (``runs/mtna_top_ir.png``); the deskew register files, worst
in run ``top_final`` at 2.21% and 2.07%, no longer are. Away from the north
gap's rows the top stays under about 1.5%.

Clocks
------

All functional clocks are asynchronous to each other. Both lane receive clocks
must come from the same far-end transmitter, so they share one frequency, and
the block aligns up to 60 ns of skew between them while ``MARKER_ROUNDS`` is 3
or more.

====================  ==========================  ================  ==========================  =========================
Clock                 Pin                         Source            Frequency (SDC period)      Reaches
====================  ==========================  ================  ==========================  =========================
``core_clk``          south, x = 386.220          core PLL          1.2 GHz (833 ps)            top and all partitions
``tx_clk``            south, x = 386.988          PHY transmit PLL  390.625 MHz (2,560 ps)      top and all partitions
``port<p>_rx_clk``    north, x = 3.132 + 62.208p  client CDR        390.625 MHz +/-100 ppm      partition p only, without
                                                                    (2,559.7 ps)                a top-level buffer
``mtn0_rx_clk``       east, y = 87.036            MTN CDR           as the client clocks        top
``mtn1_rx_clk``       east, y = 1.164             MTN CDR           as the client clocks        top
``apb_clk``           south, x = 500.988          chip              100 MHz (10 ns)             top
``test_clk``          south, x = 387.756          tester            100 MHz (10 ns), shift      every root, through a mux
====================  ==========================  ================  ==========================  =========================

Insertion is the arrival at every register, latch and SRAM clock pin, late
and with the 5% derate, from the clock pin. Skew is the spread of the mean of
early and late arrival over the same sinks. Both levels are timed flat, every
partition copy with its own parasitics. Each cell gives the least and most
insertion, then the skew, in ps:

======================  =======  ===================  ===================  ===================  =========
Clock                   Sinks    Slow                 Typical              Fast                 Limit
======================  =======  ===================  ===================  ===================  =========
``core_clk`` (e)        90,232   477 to 661, 101      362 to 481, 59       297 to 380, 38       650, 120
``tx_clk``              1,580    373 to 485, 49       282 to 366, 36       232 to 299, 30       650, 120
``port<p>_rx_clk``      2,442    191 to 242, 15       142 to 180, 12       114 to 145, 11       650, 120
``mtn0_rx_clk`` (e)     283      198 to 240, 7        146 to 181, 10       117 to 148, 12       380, 60
``mtn1_rx_clk`` (e)     283      260 to 318, 14       197 to 237, 8        160 to 194, 9        380, 60
``apb_clk``             95       252 to 320, 26       191 to 236, 14       157 to 189, 8        380, 60
``test_clk``            112,009  359 to 645, 216      271 to 487, 163      222 to 399, 134      none
======================  =======  ===================  ===================  ===================  =========

- The slow and fast columns of the functional clocks are those of
  ``make clock_tree`` on copies of the routed databases of runs
  ``top_release`` and ``partition_release``. The ``port<p>_rx_clk`` row spans
  all eight ports, whose figures differ by less than 1 ps.
- The typical column and the ``test_clk`` row (mode ``shift``, with
  ``scripts/test_clock_tree.tcl``) were taken on the same layouts by the same
  sessions, at the typical corner with the kit's typical libraries::

      make THREADS=4 --eval 'TIMING_LIBS_typical = $(call kit_libs,TT) $(TIMING_MACROS:%=$(LIB_DIR)/%.lib)' \
        --eval 'trees: ; @$(call timing_sessions,clock_tree,func,typical); $(call timing_sessions,test_clock_tree,shift,slow typical fast)' trees

- ``core_clk`` and the lane clocks reach SRAM and register file clock pins,
  whose load comes from the typical-only views, hence (e).
- ``core_clk`` misses its insertion limit at the slow corner, with 660.5 ps
  against 650 ps at a top register of the reassembly
  (``u_egress.u_reassembly.stage_block[1][1][16]``), so ``make clock_tree``
  fails on the release layouts. Its sinks in the partitions reach 587 ps at
  most, and every other clock meets both limits at every corner.
- ``test_clk`` has no target. Its skew lies mostly inside each level (up to
  190 ps at the top and 178 ps in a partition at the slow corner). How the
  test clock may arrive across the boundary is set by the shift window under
  *Scan*.
- Both levels limit clock-path slew to 60 ps in both modes
  (``set_max_transition -clock_path``), which ``make clock_slew`` checks. It
  was not run for these notes.
- Every clock pin is taken to be driven by a BUFx4_ASAP7_75t_R, as every other
  input is.

Port budgets
------------

The chip must meet these budgets at every port. A budget is the share of the
period that lies outside the block, either the chip's own delay to an input or
the chip's delay and setup after an output. Every minimum is 0, so the chip must
hold each input until the clock reaches the block's registers and may expect
each output to stay until then. The block keeps the rest of the period, less
3% setup uncertainty (8 ps for hold).

=====================================  =====================  ========================
Ports                                  Clock                  Outside the block (max)
=====================================  =====================  ========================
``port<p>_rx_data``, ``_rx_ctrl`` in   ``port<p>_rx_clk``     40%, 1,023.9 ps
``port<p>_tx_data``, ``_tx_ctrl`` out  ``tx_clk``             40%, 1,024 ps
``mtn<l>_rx_data`` in                  ``mtn<l>_rx_clk``      50%, 1,279.9 ps
``mtn<l>_tx_data`` out                 ``tx_clk``             50%, 1,280 ps
``apb_p*`` in and out                  ``apb_clk``            5 ns
=====================================  =====================  ========================

- Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output
  to carry 10 fF, in both modes.
- The budgets count from the mean arrival of the clock at the block's port
  registers, not from the clock pin, as the sign-off command times them. At the
  slow corner that arrival lay 431 ps after the ``tx_clk`` pin, 209 and 287 ps
  after the ``mtn0_rx_clk`` and ``mtn1_rx_clk`` pins and 286 ps after the
  ``apb_clk`` pin in run ``top_final`` (e) (sign-off); the release run's trees
  are later (*Clocks*). The client
  receive registers sit in the partitions, 191 to 242 ps after their pin
  (``top_release``).
- Sign-off of run ``top_release`` meets every budget in both modes at all three
  corners (e), setup by 7.7 ps and hold by 6.5 ps at worst.
- Every client data, control and receive reset pin sees one top-level buffer
  (*Pins*), so the chip's driver sees a BUFx2_ASAP7_75t_R input and each
  client output comes from a BUFx4_ASAP7_75t_R. The buffer and its wire take
  some 20 to 25 ps of each client input's share inside the block and 10 to
  20 ps of each output's (estimate of *Design review*, CR-7).
- In ``shift`` every other input and output is driven or sampled by the
  tester on ``test_clk``, with 3 ns of the 10 ns cycle on each side.

Resets
------

Each clock domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a three-stage synchronizer in its domain,
and the resets need no order among themselves. Each must stay low for at
least 200 ns, which is 20 cycles of ``apb_clk``, the slowest clock, and covers
every synchronizer and handshake that it clears.

====================  ========================  ==========================================================
Reset                 Pin                       What it clears alone
====================  ========================  ==========================================================
``core_rst_n``        south, x = 365.292        every ``core_clk`` register, and both sides of every
                                                asynchronous buffer with a core side. APB accesses end
                                                in PSLVERR until init is done.
``tx_rst_n``          south, x = 365.628        every client and lane transmit buffer on both sides. The
                                                calendar restarts at a marker.
``port<p>_rx_rst_n``  north, x = 3.324 +        port p's receive buffer on both sides. A frame already
                      62.208 p                  on its way to the top ends with an error line.
``mtn<l>_rx_rst_n``   east, at the north end    lane l's capture and deskew buffers. Alignment is lost
                      of lane l's pins          and reassembly closes every open packet.
``apb_rst_n``         south, x = 768.828        the APB slave and its request crossing. An access in
                                                flight takes effect at most once.
====================  ========================  ==========================================================

The full behaviour of each reset is in *Stuttgart-MTNA interface*, section
Resets. The release from a pin to its synchronizer is held to 700 ps inside the
block. In ``shift`` the synchronizers pass their pins straight through, so the
tester drives each reset directly.

Software
--------

After ``core_rst_n`` the block passes every frame of a port to client 0, with
the default slot table (slot s to port s mod 8) at both ends of the link. The
slot table is changed by writing the standby copies at both ends and then
``TABLE_SWITCH`` at the transmitting end. The check result and the copy in use
can be read back from the same register. An access that arrives during core
reset, or before the core side has started, completes in the next cycle with
PSLVERR and should be repeated.

Scan
----

The block has 80 scan chains, chain k from ``scan_in[k]`` to ``scan_out[k]``.

==========================  =====================================  ===================  ==============  =====================
Chains                      Pins                                   Flops                Lockup latches  Run
==========================  =====================================  ===================  ==============  =====================
top, k = 0 to 15            mid-strip, south edge                  1,368 (chain 15:     4, in chain 15  ``top_release``
                                                                   1,362)
partition p, chain c,       under partition p, south edge          1,406 each           2 a partition   ``partition_release``
k = 16 + 8p + c
==========================  =====================================  ===================  ==============  =====================

The longest chain is 1,406 flops against a limit of 2,000, so one load takes
1,406 shift cycles, 14.06 us at 100 MHz. The chain lengths are those of each
run's stitch report. ``make scan_shift`` shifted through all 80 chains of the
routed netlists of run ``top_release`` without a wrong bit.

===========  =========  ====================================================
test_mode    scan_en    Use
===========  =========  ====================================================
0            0          functional. Both pins must be held at 0.
1            1          shift at 100 MHz. Every root mux passes ``test_clk``,
                        the reset synchronizers pass their pins through and
                        every clock gate is enabled.
1            0          capture on ``test_clk``. No constraint times this
                        mode, so it is unchecked.
===========  =========  ====================================================

``test_mode`` and ``scan_en`` are single pins that the block buffers itself.

In ``shift`` the top drives each partition's chain heads and reset inputs,
from the end of another chain segment or from a reset pin, on its own
``test_clk`` trunk. That trunk may reach the driver up to 20 ps before the
partition's clock pins see the test clock, which is the shift window of
*Stuttgart-MTNA specification*, section Scan. The partition's shift
constraints therefore let its ``scan_in`` and reset inputs arrive 20 ps before
its mean test clock arrival, and its hold is repaired against that (run
``partition_release``). The top meets the window when flat timing of both
levels passes in ``shift`` at both corners.

We ran that timing (``scripts/flat_timing.tcl`` in ``shift``, as
``make flat_timing`` runs it) on the layouts of runs ``top_release`` and
``partition_release``. No partition input misses hold at either corner, and
the slow corner passes with 7.2 ps of hold slack. At the fast corner 34 client
transmit outputs miss hold by up to 6.9 ps (``port3_tx_data[62]``). Each comes
from a partition's ``u_tx_buffer.tx_data`` register through the top's output
buffer, and the tester samples it with a minimum output delay of 0, so a
tester that samples the client outputs in ``shift`` must allow for it.

Views
-----

``make LEVEL=mtna_top views`` writes the hand-off views to
``build/mtna_top/views/`` with ``flow/views.tcl``, from the routed and filled
layout. Each corner and each mode is run in a session of its own, so that no
view takes another corner's delays and no mode's constraints are read on top
of another's.

==========================  ======================  ==============================================
File                        Session                 Contents
==========================  ======================  ==============================================
``mtna_top.<corner>.lib``   slow, typical, fast     Liberty timing model of the ``func``
                                                    constraints
``mtna_top.<corner>.spef``  slow, typical, fast     parasitics of that session's extraction
``mtna_top.lef``            slow                    abstract
``mtna_top.v``              slow                    netlist
``mtna_top.func.sdc``       ``func``                hand-off constraints of the functional mode
``mtna_top.shift.sdc``      ``shift``               hand-off constraints of the shift mode
``mtna_top.gds``            none                    merged GDS, copied beside the views
==========================  ======================  ==============================================

- The Liberty models are timed with every ``set_driving_cell`` line taken out,
  because a driving cell would count into every arc of a clock port, and with
  ``test_clk`` declared as a 10 ns clock, so that the parent sees its pin as a
  clock.
- ASAP7 has one set of extraction rules, so the three SPEF files carry the
  same RC and only the cells differ between corners.
- A hand-off SDC holds the level's own constraints of its mode as read in its
  session, written again to stand alone. The views target fails when one reads
  a file, names a machine path, a procedure of the flow or a tool, lacks its
  port delays or its mode's case analysis of ``test_mode`` and ``scan_en``, or
  has an exception without the comment that gives its reason.

The abstract keeps the real shapes within 2 um of the edge and closes every
layer inside that. With every layer closed over the whole block, the pins lay
inside the obstruction and the parent's router shorted every wire that it
brought to them. ``scripts/abstract_pins.py`` then leaves out every
obstruction shape that lies wholly inside a pin of its layer (1,083 in the
top's abstract of run ``top_release``, 1,453 in the partition's). After the
release the script does more: the views target writes the routed level's
metal of each pin's net within the 2 um band, each port takes the part that
continues its pin on the pin's own layer, and the obstructions are cut back by
it (4,262 shapes added to 1,443 ports of the partition, from run
``top_gap`` on). The parent then sees no obstruction where its wire ends on a
pin, and sign-off's LVS passes with these abstracts (``runs/closure_round2.rst``).
Two more steps followed (``runs/closure_round3.rst``). The obstructions are
bloated by a spacing, so they reached into the end-of-line keep-out at the
inner end of each pin's metal, where the level itself has no shape, and a
parent wire ending on the pin failed the keep-out rule. That keep-out is now
cleared of obstructions on the pin's own track and to both its sides, over
the keep-out's whole length (1,444 pin ends of the partition), and as far to
the side as ahead of the pin's end (48 nm on M6 against the rule's 32.25 nm),
since sign-off's routing check holds obstructions that far from the end
(``runs/closure_round8.rst``). The real
shapes of other nets within it are put back from a listing of every net's
metal in the band that the views target writes (209 shapes in run
``partition_s18a``). Cleared beyond the pin's end only, a bloated via pad on
the next track still touched the pin's side, and the cut by a keep-out that
grazed a wire's end dropped that end, which the parent's router then came too
close to (``runs/closure_round4.rst`` to ``runs/closure_round8.rst``). The via cuts
within the edge band join the obstructions on their cut layers (127,146 cuts
of the partition on V1 to V5), so that the parent's vias keep their spacing to
the level's own.

For these notes we wrote both levels' views with ``make views``, its earlier
stages taken as made, from copies of the routed databases of runs
``top_release`` and ``partition_release``. Every session ran and both hand-off
SDC files of each level passed the target's checks. The top's ``func`` SDC carries 23 exceptions and the partition's 14,
each under its reason, and neither ``shift`` SDC has one. The partition's
abstract, Liberty models, netlist and slow SPEF came out byte for byte as run
``partition_release`` had written them, so the top was built on the same
partition views. The views kept in the release builds predate the corner SPEF
and mode SDC sessions, and the top's predate its layout too, so both levels'
views must be written again there before they are handed off.

Timing models
-------------

How far each corner's Liberty model follows its routed level, read with that
corner's SPEF, is checked by ``make LEVEL=... compare_models`` and described in
*Stuttgart-MTNA timing models*, with its results. Every data input of both
levels meets a buffer at its pin, held there through the repairs, so that the
models time no long wire from a pin. All arcs of both levels' models fit
their layouts at every corner (runs ``partition_s16b`` and ``top_s16k``).

Open items
----------

The block is not signed off until one ``make signoff`` from a clean checkout
gives SIGNOFF PASS at both levels with every own check passing. The current
layouts are runs ``partition_s25a`` and ``top_s25b`` (``runs/closure_round12.rst``),
of the RTL of commit ``a5ae254`` and the scripts of commit ``366ecea``. The
state of their sign-off runs is given in the README. The top's starting
utilization (64.3% against the specification's 62%) and the skew of
``mtn1_rx_clk`` (60.3 ps against 60 ps) stand in ``signoff/pending``.

Where frames follow each other directly on a lane, the client transmit keeps
them within the 12-octet gap. The transmit buffer starts such a frame on a
first line that has been in for four words, and reassembly hands a five-slot
port's packet over in the lane word after its start. In 68 runs of the bench's
``egress_gap`` by the specification's method (clients 50 ppm fast, ``tx_clk``
nominal, lane 1 51.3 ns behind lane 0, lengths of 64 to 1,518, 64 to 160 and
length steps, 12 to 100 us) every run reads 200.000 Gb/s over 12 us with no
lapse (``runs/closure_round12.rst``). The sign-off ``workload`` run opens with
the same measurement. Across a table switch, a following frame can still run
dry with an error word where its second line comes more than a slot word late
(*Design review*, item CR-41). This is the margin that the earlier two-line
start left a frame's third line, and no bench run shows it.

The design reviews left these weaknesses, which no run of the bench covers
(*Design review*, items CR-15, CR-21, CR-29 and CR-41):

=========  ===============================================  ===========================================
Item       Case                                             Bearing on the chip
=========  ===============================================  ===========================================
CR-21      a short packet of a slow port that waits for     one errored fragment less at the client
           its close is freed by a realignment that comes
           first
CR-15      a slipped client stream with its second line     a frame can underrun and end in an error
           in 4 to 10 ns before its start                   word
CR-29      a packet's first line can wait one cycle after   none seen: the slot word is still complete
           its second line has gone to the banks            within two cycles of its take
CR-41      a following frame started on a first line aged   a frame can end in an error word
           four words whose second line comes more than a
           slot word later (a table switch, the reader's
           delay)
=========  ===============================================  ===========================================
