Timing models
=============

Each level (``mtna_port`` and ``mtna_top``) is handed off with a Liberty model per
corner, written from the routed database in a session that loads only that
corner. The model is timed with the level's functional constraints without
their driving cells and with uncertainty left to the reader. It carries:

- setup and hold at every input, against its related clock, with the level's
  5% OCV derates inside,
- early and late clock-to-output at every output (the early group is the one with
  an ``sdf_cond``),
- the smallest and largest insertion from each clock pin to the registers,
- minimum pulse width and minimum period at the clock pins.

A Liberty arc cannot carry a path exception, so the reader takes the exceptions
from the hand-off SDC. The model writer leaves out exceptions with ``-to`` or
``-through`` in any case.

Comparison with the layout
--------------------------

``make LEVEL=... compare_models`` checks each corner's model against the
routed netlist and that corner's SPEF. For every arc the model is read as a
reader reads it, and the same arc is timed on the layout in the router's shell:

- Every input is driven with 30 ps and every output carries 10 fF. Both lie
  between the tables' points (20 and 40 ps, and the load axes), where linear
  interpolation errs most.
- The load axis of an output counts the pin's own capacitance, as OpenSTA does
  when it reads the model, so the model is read at 10 fF plus that capacitance.
- Setup and hold are timed with the derates and without exceptions or
  uncertainty. Clock-to-output and insertion are timed without derates, because
  the reader derates cell delays itself.
- Each arc is read from the slack at its pin, and read again from its worst path
  to or from the related clock when that first figure is outside the tolerance.

An arc fails when the model and the layout differ by more than its tolerance,
and an arc that cannot be timed fails too. Minimum pulse width and minimum
period are not compared. The table of each level and corner (arc, clock,
model, layout, difference, tolerance and verdict) is written to
``build/LEVEL/checks/compare_models/CORNER/compare_models.log``.

Tolerance
---------

The tolerance of an arc is the sum of three terms:

- The interpolation error of the table at the point read. For linear
  interpolation over an interval of width *h* it is at most *h*\ :sup:`2`/8
  times the second derivative, which is taken from the second differences of
  the table on either side of the interval. The error of each axis is added.
  On the partition this term is 0.1 to 3 ps, largest for outputs, whose load
  axis jumps from 11.5 to 46 fF.
- 1 ps for the round trip through SPEF. The model was written from the
  router's own extraction and the check reads the SPEF written from that
  extraction, so only the written precision and the reduction of the
  parasitics differ. On the partition every hold arc and all but 12 setup arcs
  agreed within 0.5 ps at every corner.
- 0.01 ps for the values, which the model writes to 0.01 ps.

The check runs in the router's shell because its delay calculation is the one
that wrote the model. OpenSTA 3.1.0 reading the same SPEF gave up to 12.7 ps
more setup at ``ibus_in_client[0]`` at the slow corner, where an input buffer
drives 14 fF with a 118 ps slew.

Results
-------

These figures come from ``make LEVEL=mtna_port compare_models`` and
``make LEVEL=mtna_top compare_models`` on the last routed databases of both
levels and the views written from them. Every arc was read.

+------------+---------+-------+--------+-------+----------------+----------------+---------------+
| Level      | Corner  | Arcs  | Failed | Hold  | Setup          | Clock to output| Insertion     |
+============+=========+=======+========+=======+================+================+===============+
| mtna_port  | slow    | 5,719 | 41     | 0.35  | 2.85           | 8.92           | 0.33          |
+------------+---------+-------+--------+-------+----------------+----------------+---------------+
| mtna_port  | typical | 5,719 | 26     | 0.28  | 2.86           | 5.98           | 0.29          |
+------------+---------+-------+--------+-------+----------------+----------------+---------------+
| mtna_port  | fast    | 5,719 | 22     | 0.18  | 2.87           | 4.22           | 0.22          |
+------------+---------+-------+--------+-------+----------------+----------------+---------------+
| mtna_top   | slow    | 9,563 | 236    | 0.34  | 2.31 (see text)| 6.72           | 225 (see text)|
+------------+---------+-------+--------+-------+----------------+----------------+---------------+
| mtna_top   | typical | 9,563 | 238    | 0.42  | 2.35 (see text)| 4.34           | 166 (see text)|
+------------+---------+-------+--------+-------+----------------+----------------+---------------+
| mtna_top   | fast    | 9,563 | 241    | 0.39  | 2.38 (see text)| 3.71           | 133 (see text)|
+------------+---------+-------+--------+-------+----------------+----------------+---------------+

The columns give the largest difference in ps between model and layout. The
check fails at both levels:

- At the partition the misses are clock-to-output at outputs whose last net is
  long (``ebus_out_count[0]``: 6.5 ps of wire delay to its pin at 10 fF), and
  setup at ``port_index[*]``, ``grant_valid`` and ``ibus_in_sop``. In each the
  model is faster than the layout, by up to 8.9 ps at the slow corner, so a
  reader gains setup slack at those outputs that the layout does not have.
- At the top, setup misses by 1.3 to 2.4 ps at the APB and MTN lane inputs in
  the same way.
- Two kinds of top miss lie in the check, not in the model. The insertion of a
  clock that reaches the partitions is measured over the top's own registers
  only, without the partitions' insertion from their models, so it comes out
  low (``port0_rx_clk``, which reaches no top register, by 225 ps at the slow
  corner). And ``core_rst_n``, which has arcs against two clocks, is timed on
  a path launched by the other clock, so its setup is read as thousands of ps.
  Until both are fixed, the top's insertion and its ``core_rst_n`` rows are not
  judged by the check.
