Partition closure after routing
===============================

The first routed partition missed setup by 196 ps at the slow corner, and
shift mode missed hold and removal (run ``partition_routing``). This run
found one cause for the setup miss and mended the rest in the flow, with one
small RTL change.

Cause
-----

The stages after the clock tree (global route, detailed route, fill) read the
constraints without the flag that says the tree is built. The port budgets
then counted from the ideal clock edge at 0 ps, while every register's clock
arrived 180 to 200 ps later. Hold repair at global route saw every core_clk
boundary input 190 ps early and put up to eight buffers on each, which cost
up to 200 ps of setup on the same paths::

    0.4998    0.6901 v input external delay
    ...       0.7888 v hold13351/Y (BUFx2_ASAP7_75t_R)   (seven more in series)
             -0.1959   slack (VIOLATED)   port_index[2] to u_stop_egress.req_valid

The same paths had 258 to 267 ps of hold slack once the budgets counted from
the tree, so none of those buffers was needed.

Fixes
-----

- Every stage after the tree sets the flag before it reads the constraints.
- Hold is repaired with the slow and fast corners loaded together, since hold
  is signed off at both (the fast-corner misses of up to 6 ps went away).
- A new stage after the tree repairs hold in shift mode, where all roots carry
  test_clk and paths between the functional domains become paths of one clock
  (-112 ps before the stage, +10 ps after it).
- Each scan input gets a kept buffer, and the scan enable and test mode trees
  are repaired for slew with the functional case analysis lifted.
- The root clock mux cells are kept as written (at the top the timing repair
  had cloned the tx_clk mux and split its tree).
- ``port_index`` is copied into a register with no reset inside the partition,
  so the bus-stop compares start at a register.
- Scan outputs are bounded by a data-path delay of one core period only.

Results
-------

Figures from ``make LEVEL=mtna_port THREADS=8 gds views final_check``, with
both corners loaded and the flow's own extraction.

============================== ============== ==============
Figure                         Before         After
============================== ============== ==============
Setup WNS, slow corner         -196 ps        +24.5 ps
Hold WNS, both corners         -2.3 ps        +9.5 ps
Shift-mode hold WNS            -179 ps        +10 ps (flow)
Router violations              0              0
Unconstrained endpoints        n/a            0
core_clk insertion (skew)      185-197 (11.5) 182-197 (15.0)
============================== ============== ==============

The whole sign-off run on the layout before the last two fixes (scan input
buffer kept, scan enable slew) passed slack in every mode and corner, equiv,
rtl, structure, crossings, DRC and LVS. It still failed gatesim from an
all-ones start (an egress buffer assertion in the top-level RTL that the
bench wraps around the partition), mutants, and electrical (20 pins of the
scan enable tree at 0.36 ns against 0.32 ns, one scan input without a buffer).
