Stuttgart-MTNA timing models
============================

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
  A pin with arcs against two clocks (``core_rst_n`` at the top) gets its port
  delay against one clock at a time.
- Insertion is the earliest and latest clock arrival over the registers and
  macros that the clock reaches. At a clock pin of a partition, the insertion
  of the partition's own model at the slew there is added, as the model writer
  does.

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
  parasitics differ. On ``partition_release`` every hold arc and all but 12 setup arcs
  agreed within 0.5 ps at every corner.
- 0.01 ps for the values, which the model writes to 0.01 ps.

The check runs in the router's shell because its delay calculation is the one
that wrote the model. OpenSTA 3.1.0 reading the same SPEF gave up to 12.7 ps
more setup at ``ibus_in_client[0]`` at the slow corner, where an input buffer
drives 14 fF with a 118 ps slew.

Cause of the setup misses
-------------------------

In runs ``partition_release`` and ``top_s15c`` every setup arc outside its
tolerance lay at an input whose pin drove a long wire: the 11 partition inputs
with 4.2 to 14.7 fF on the model's pin, where every other input had 1.5 fF or
less and agreed within 0.03 ps. The model writer times the wire from the pin
as if the pin switched in no time, at every input slew of the table, while the
delay calculation of the routed level lets the wire's late delay grow with the
slew at the pin. At ``ibus_in_abort`` in the slow corner that delay was
9.96 ps at 0 ps of slew and 14.36 ps at 160 ps.

We timed the routed partition at every pair of the model's own table points
for three of these pins, with the writing session's settings. At 0 ps of input
slew model and layout agree exactly for every clock slew, which rules out the
endpoint, the clock edge, the latency, reconvergence and the derates. At
other slews they differ by the wire's added delay alone, the same for rise and
fall and for every clock slew:

=================  ======  ======  ======  ======  ======  ======
Input slew (ps)    5       10      20      40      80      160
=================  ======  ======  ======  ======  ======  ======
Model less layout  -0.13   -0.50   -1.88   -3.50   -4.27   -4.41
=================  ======  ======  ======  ======  ======  ======

That difference equals the late wire delay at that slew less the one at 0 ps
to within 0.01 ps. Hold arcs agree, since the early wire delay does not depend
on the slew. Read at a table point (20 ps) the check still failed 11 to 12 arcs
a corner, so interpolation is not the cause. Six changes to the writing
session left the setup tables as they were: an input slew of 20 ps, no drive
on the inputs, no input delays, the SPEF read in place of the extraction, and
two settings of the timer. The top's setup misses at the APB and lane inputs
show the same pattern.

The cure lies in the layout. Port buffering puts a buffer at every input pin,
but the timing repair took some of them out again and drove the pin's wire
from a buffer near the loads, up to 90 um away. Placement now keeps each input
buffer at its pin and holds it with its wire to the pin (``dont_touch``), so
that every data input of the routed partition has at most 1.5 um of wire
before its buffer. The outputs keep their repairs, since they fit without the
rule (``runs/closure_round5.rst``).

Results
-------

These figures come from ``make LEVEL=mtna_port compare_models`` and
``make LEVEL=mtna_top compare_models`` on the views of runs
``partition_s16b`` and ``top_s16k``, the layouts that the last ``make signoff``
built (``runs/make_signoff.rst``). Every arc was read and every arc passed.

+------------+---------+-------+--------+------+-------+-----------------+-----------+
| Level      | Corner  | Arcs  | Failed | Hold | Setup | Clock to output | Insertion |
+============+=========+=======+========+======+=======+=================+===========+
| mtna_port  | slow    | 5,719 | 0      | 0.03 | 0.36  | 0.77            | 0.41      |
+------------+---------+-------+--------+------+-------+-----------------+-----------+
| mtna_port  | typical | 5,719 | 0      | 0.02 | 0.29  | 0.63            | 0.36      |
+------------+---------+-------+--------+------+-------+-----------------+-----------+
| mtna_port  | fast    | 5,719 | 0      | 0.02 | 0.20  | 0.47            | 0.26      |
+------------+---------+-------+--------+------+-------+-----------------+-----------+
| mtna_top   | slow    | 9,563 | 0      | 0.18 | 0.67  | 1.15            | 0.17      |
+------------+---------+-------+--------+------+-------+-----------------+-----------+
| mtna_top   | typical | 9,563 | 0      | 0.14 | 0.67  | 1.04            | 0.14      |
+------------+---------+-------+--------+------+-------+-----------------+-----------+
| mtna_top   | fast    | 9,563 | 0      | 0.11 | 0.70  | 0.82            | 0.11      |
+------------+---------+-------+--------+------+-------+-----------------+-----------+

The columns give the largest difference in ps between model and layout. The
runs before the input buffers were held (``partition_release`` and
``top_s15c``) failed 11 to 12 partition arcs and 161 to 177 top arcs a
corner, all at input setup by up to 2.9 ps, for the cause above. The top's
clock-to-output miss of 3.9 ps at ``mtn0_tx_data[0]`` in those runs was a
fault of the comparison script, which read the capacitance of the next bus
group as that pin's (``runs/closure_round5.rst``).
