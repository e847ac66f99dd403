Partition clock tree and routing
================================

This was the first run of mtna_port past placement: clock tree, global route,
detailed route, fill and the GDS merge, each stage with its own checkpoint.
The RTL was the working tree of this round, with the bus stop pipelining only
partly in.

Clock tree
----------

Every clock got its own tree on M4 to M6, with wire values taken from M5 and
LVT buffers (BUFx16f at the root). The constraints were read again once the
tree was built, so that the port budgets count from it, and hold was repaired
with a 10 ps margin.

============ ================ ========= =================
Clock        Insertion (ps)   Skew (ps) Target
============ ================ ========= =================
core_clk     185.2 to 196.6   11.5      200 within 15, 50
port_rx_clk  167.9 to 171.3   3.4       650, 120
tx_clk       101.0 to 102.2   1.2       650, 120
============ ================ ========= =================

Routing
-------

The first detailed route left 110 violations. There were 104 end-of-line
faults on M4 between the west bus pins and the via stack of the M5 strap at
x = 0.3 um, and 6 wires past the die edge at pins within 0.15 um of a corner.
We moved the first M5 strap to 2.7 um and kept every pin 0.8 um from the
corners. The second route had no violation and check_wiring found no fault.
Global route reported no overflow.

=========================== ========= =========
Figure                      Before    After
=========================== ========= =========
Router violations           110       0
Wiring faults               6         0
Setup WNS, global route     -136 ps   -136 ps
=========================== ========= =========

Sign-off
--------

The timing and layout groups were run on the routed partition. Every layout
check passed. These items missed::

    fail setup/func/SS: -0.19592 ns, port_index[2] to u_stop_egress.req_valid$_SDFF_PP0_/D; 643 of 22617 endpoints miss
    fail hold/func/FF: -0.00228 ns, u_stop_ingress.stage_entry[1][263]$_DFFE_PP_/QN to ...stage_entry[1][254]$_DFFE_PP_/SI
    fail removal/shift/SS: -0.24894 ns, port_rx_rst_n to u_rx_reset.stage1$_DFF_PN0_/RESETN
    fail hold/shift/SS: -0.17865 ns, u_rx.u_buffer.u_fifo.rd_gray[0] to u_rx.u_buffer.u_fifo.u_sync_rd_gray.stage1[0]/D
    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0] ...

- The setup miss comes from the bus stops, whose outputs and the paths from
  port_index were being pipelined in the RTL during the run. It was already
  there after placement (-359 ps), so no layout step can mend it.
- Hold and removal in shift mode were not repaired, because the flow repairs
  the functional mode only.

Not checked
-----------

- Simulation of the routed netlist, equivalence, structure, crossings, DRC
  and LVS were not run on this layout.
- The routed partition is not in CI, and the top still reads the placement
  views of the partition.
