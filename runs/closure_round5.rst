Closure, fifth round
====================

The ``make signoff`` run on ``partition_release`` and ``top_s15c`` passed every
step but the timing models' fit at both levels. Its pending row named the
cause (the model writer times the wire from each input pin at no slew) and an
input buffer at each such pin as the cure. This round made that cure, found
that the top's one output miss came from the comparison script itself, mended
a fault of the partition's abstract that sign-off's LVS found, and fixed
review item CR-11 (the lane pointers' synchronizer stages far apart) with a
new placement of those stages and a repair stage that keeps the Gray buses'
spread. The RTL and the constraints did not change.

==================  ===========================================================================
Run                 What changed
==================  ===========================================================================
``partition_s16a``  Every port buffer that ``buffer_ports`` adds is held at its pin, inputs
                    and outputs
``top_s16a``        The top on ``partition_s16a``, with the same rule; stopped in the repair
                    stage
``partition_s16b``  Input buffers only
``top_s16b``        The top on ``partition_s16b``, with the same rule
``top_s16c``        As ``top_s16b``, with each lane write pointer's second synchronizer stages
                    in its region; stopped in the repair stage
``top_s16d``        As ``top_s16b``, with both stages of each lane write pointer's
                    synchronizer in a region of their own beside the reading logic
``top_s16e``        As ``top_s16d``, on the partition's abstract with the obstruction fix
``top_s16f``        As ``top_s16b``, on that abstract; stopped in detailed routing
``top_s16g``        ``top_s16e`` with a repair step that pads the early bits of each Gray bus
``top_s16h``        ``top_s16g`` with wires over the slew limit split; stopped after the
                    repair stage
``top_s16i``        ``top_s16h`` with the functional repair to a 5 ps setup margin
``top_s16j``        ``top_s16i`` with clock tree wires over the limit split as well
``top_s16k``        ``top_s16i`` with a clock tree repeater moved in place of that split
==================  ===========================================================================

Both levels were built incrementally at 8 threads, the partition from
placement and the top from synthesis, since the partition's views changed.
A ``make signoff`` of ``top_s16b`` was stopped after the top's LVS failed (below), and one
of ``top_s16d`` once the abstract's fault was known. The last ``make signoff``
built ``partition_s16b`` and ``top_s16k`` from a clean checkout
(``runs/make_signoff.rst``). The partition's layout and views are the same
in every run from ``partition_s16b`` on.

Clock-to-output of ``mtn0_tx_data[0]``
--------------------------------------

The top's model comparison of ``top_s15c`` at the slow corner::

    mtn0_tx_data[0] output_min rise   tx_clk   756.56   760.46   -3.90   1.65  FAIL

The path timed on the layout with 10 fF at the port read 725.99 ps at no load
and 762.03 ps at 10.47 fF, which match the model's table points (1.05 and
11.52 fF of total load) within 0.3 ps. The model's figure of 756.56 ps is the
table read at 10 fF in total, without the pin's own 1.05 fF. The script
that reads the model took the ``capacitance`` line of the next bus group,
which stands ahead of that bus's first pin, as the capacitance of the pin read
last, here ``mtn0_tx_data[0]``, and so set it to 0. A bus group now ends the
pin before it. On the views of ``top_s15c`` the outputs then read
+0.95 ps and -1.01 ps at worst, within tolerance, and 160 to 177 of 9,563 arcs
a corner still failed, all at input setup.

Input buffers at the pins
-------------------------

The failing inputs of both levels were the ones whose pin drove a long wire.
Queried on the routed databases of ``partition_release`` and ``top_s15c``:

=====================  =========  ==============================================
Input                  Wire (um)  Load on the pin's net
=====================  =========  ==============================================
``ibus_in_abort``      89.1       ``hold8243`` (BUFx2)
``port_index[0]``      80.5       ``rebuffer544`` (BUFx2)
``grant_valid``        55.2       ``rebuffer542`` (BUFx2)
``apb_pwdata[21]``     56.9       ``rebuffer3686`` (BUFx4)
``mtn1_rx_data[135]``  50.4       ``rebuffer3921`` (BUFx2)
``ebus_in_line[65]``   1.8        ``hold7136`` (BUFx2), the longest passing input
=====================  =========  ==============================================

``buffer_ports`` puts a buffer at every input pin, and the timing repair
later took some of them out and drove the pin's wire from a buffer placed
near the loads, or put a hold buffer straight on the pin. Every input that
kept its port buffer had under 2 um of wire and fit its model.

In ``partition_s16a`` each buffer that ``buffer_ports`` adds, at inputs and
outputs, was placed at its pin and set dont_touch with its net to the pin.
Holding only the net was tried first, and the repair still took the buffers
out. The partition's models then fit at every arc. But the partition's
clock-to-output at ``tx_data`` fell from 159.1 to 144.5 ps at the fast corner
in shift, and in ``top_s16a`` the register that sets the tester's budgets
moved from 329.2 to 384.2 ps of fast-corner clock arrival. The top's shift
hold repair left 576 client outputs short::

    final |  118 |  6445 |  0 |  +0.5% | -35.698 | -10853.835 | port7_tx_data[26]
    [INFO RSZ-9488] 576 endpoints that miss hold take setup slack, which setup repair has to win back.

The repair stage's shift pass then padded 576, 544 and 312 outputs in three
steps, moved 2,007 cells over more than 12 rows and had 36,721 nets to route
again. The run was stopped there.

The outputs fit their models without the rule, so in ``partition_s16b`` and
``top_s16b`` it holds input buffers only (712 in the partition, 581 at the
top; the client ports at the top keep their own buffers in the north gap).
Every data input of the routed partition now has at most 1.5 um of wire to
its buffer.

============================  ======  =======  ======  =========  ===============
Run                           Failed  Failed   Failed  Setup      Clock to
                              slow    typical  fast    (ps)       output (ps)
============================  ======  =======  ======  =========  ===============
``partition_release``         12      11       12      2.92       0.67
``partition_s16b``            0       0        0       0.36       0.77
``top_s15c``                  162     161      177     2.93       3.90
``top_s15c``, fixed script    160     160      177     2.93       1.01
``top_s16b``                  0       0        0       0.58       1.15
============================  ======  =======  ======  =========  ===============

The last two columns give the largest difference between model and layout
over the three corners. The partition has 5,719 arcs a corner and the top
9,563. The largest setup difference of ``top_s16b`` is at ``core_rst_n``,
against a tolerance of 1.36 ps.

Other figures of ``top_s16b``
-----------------------------

The flow's final check: setup +28.0 ps, hold +11.2 ps, no router violation
(``partition_s16b``: +13.3 ps and +9.4 ps). The own checks on the working
tree's build: flat timing passes both modes at both corners (shift hold
+5.7 ps fast and +22.9 ps slow, functional setup +28.0 ps), clock slew and the
crossing report (38 of 38) pass, and the core_clk tree spans 438.4 to
614.1 ps with 100.0 ps of skew against 650 and 120 ps, where ``top_s15c`` had
464.1 to 596.7 ps and 57.7 ps. The rest is in ``runs/make_signoff.rst``.

Synchronizer stages of the lane write pointers (CR-11)
------------------------------------------------------

Each lane's write pointer stands among its lane clock's registers at the east
edge, since the lane clocks' trees must stay under 380 ps, and its region took
the synchronizer's first stages with it. The second stages stayed with the
deskew logic that reads them. Queried on the routed ``top_s16b``:

=====================  ==================  ==================
Pointer                Pointer to stage 1  Stage 1 to stage 2
=====================  ==================  ==================
``u_mtn0_rx.wr_gray``  1.3 to 4.4 um       4.5 to 189.4 um
``u_mtn1_rx.wr_gray``  1.4 to 3.2 um       167.7 to 207.1 um
=====================  ==================  ==================

The wire between the stages is the one that eats into the first stage's
settling time. ``top_s14b`` had put every synchronizer's second stage into its
pointer's region and missed setup by 612 ps. ``top_s16c`` did so for the two
lane pointers only. The stages then stood 1.1 to 5.2 um apart, but global
routing read -600 ps at the queue descriptors' read address before repair,
and the routed layout -277.8 ps, with 4,005 nets to route again in the repair
stage, where the run was stopped::

    0 |   0 |   0 |   0 |  0 |  0 | +0.0% | -600.452 | -12651.5 | 120 | u_ingress.u_queues.u_heads.u_macro/raddr_in[6]
    ECO round 1 (func): setup -277.8 ps, hold 10.2 ps, 36 clock and held tree cells upsized

``top_s16d`` keeps the pointer's region at the lane and gives both stages a
region of their own, centred where the first global placement put the second
stages (about 130 um west of ``u_mtn0_rx`` and 185 um west of ``u_mtn1_rx``).
The Gray bus then crosses that distance on six wires of the same length:

=====================  ==================  ==================  ================  ================
Pointer                Pointer to stage 1  Stage 1 to stage 2  Delay SS (ps)     Spread SS (ps)
=====================  ==================  ==================  ================  ================
``u_mtn0_rx.wr_gray``  163.0 to 168.8 um   1.1 to 4.7 um       433.6 (368.5)     100.3 (9.1)
``u_mtn1_rx.wr_gray``  192.7 to 196.8 um   1.7 to 4.6 um       514.1 (154.8)     111.3 (27.6)
=====================  ==================  ==================  ================  ================

The figures in parentheses are ``top_s16b``'s. Both buses stayed within the
specification's 700 ps and 150 ps, with less margin than before. The flow's
final check gave setup +30.4 ps and hold +10.8 ps, and every own check passed
(flat timing, clock tree with core_clk at 410.5 to 595.8 ps and 114.6 ps of
skew, clock slew, crossing report, model fit, SLVT 13.8%).

``top_s16e`` is the same placement rule on the mended abstract, which
differs from the one before only in a few obstruction pieces. Its crossing
report failed::

    u_lanes.u_mtn1_rx.wr_gray   mtn1_rx_clk   core_clk   6   525.7   113.0   375.6   176.2
    FAIL u_lanes.u_mtn1_rx.wr_gray: fast spread 176.2 ps over 150 ps

The bits took 199.0 to 375.6 ps at the fast corner. Each first stage takes
its input through the synchronizer's reset gate, which the regions do not
hold, and between that gate and the stage the bits carried none to five
repair buffers, so over a 195 um crossing the spread depends on how each bit
happens to be buffered. The old rule on the same abstract (``top_s16f``) fared
worse: its global placement took another course from the first iterations, global routing left an overflow of 183,322 (1,815 in
``top_s16b``), crowded in the control band under P6 and P7 and in the west of
the east block, and detailed routing had 219,713 violations in its eighth
iteration, where it was stopped.

The repair stage now keeps the spread itself. In the functional pass each
Gray bus is timed from its pointers' clock pins to its first stages at both
corners, and every bit that arrives more than 100 ps before the bus's latest
one gets delay buffers beside its first stage, as many as it lacks at its
worse corner but never past the latest bit of either corner. The 50 ps left
to the specification's 150 ps cover the clock latencies that the crossing
report adds. In ``top_s16g`` the first round put 17 buffers on five bits of
``u_mtn1_rx``'s pointer, and the crossing report passed with 124.2 ps at the
fast corner.

Sign-off's electrical check of ``top_s16g`` then failed at two pins, whose
routed wires were longer than placement had estimated::

    fail slew/func/SS: 2 pins over; worst u_ingress.u_calendar.table_enable[0][9]$_DFFE_PP_/D 0.3603 ns (at most 0.32), _092754_/B 0.3247 ns (at most 0.32)

A BUFx6f and a BUFx16f drove them, so no larger driver would serve. The
functional pass now puts a buffer halfway along the straight line from the
driver of each load pin over its limit (``top_s16h``). With those wires
routed again the top's setup came to +0.0 ps in the flow's extraction, so the
pass repairs setup to a 5 ps margin (``top_s16i``: +7.0 ps). One core_clk tree
pin then read 62.2 ps against 60 ps, behind a BUFx24 repeater 68 um away. A
copy of that repeater halfway along cured the slew but added a stage, and the
tree's insertion at an egress data macro went from 639.6 to 662.8 ps, over
650 ps (``top_s16j``). The repeater itself now moves halfway between its own
driver and its load, which adds no stage (``top_s16k``).

=============  ==========  ==========  =====================  ==========================
Run            Setup (ps)  Hold (ps)   Crossing report        Sign-off's layout checks
=============  ==========  ==========  =====================  ==========================
``top_s16e``   +0.2        +10.6       fails, 176.2 ps (FF)   not run
``top_s16g``   +0.2        +10.6       passes, 124.2 ps (FF)  electrical fails at 2 pins
``top_s16i``   +7.0        +10.6       passes, 114.5 ps (FF)  clock slew 62.2 ps (own check)
``top_s16j``   +6.4        +9.8        passes, 114.5 ps (FF)  pass (clock tree 662.8 ps)
``top_s16k``   +6.4        +10.6       passes, 114.5 ps (FF)  pass but routing and DRC,
                                                              not yet reported
=============  ==========  ==========  =====================  ==========================

Setup and hold are the flow's final check. Sign-off's layout checks were
placement, electrical, slack, LVS, IR and routing; those of ``top_s16j`` were
stopped after the first four had passed, once its clock tree was known to
miss.

LVS short at ``u_port7`` (abstract)
-----------------------------------

Sign-off's LVS of ``top_s16b``, in the ``make signoff`` run of commit
``52e3c3e``::

    FAIL  lvs          6 of 7 items passed, 881 s
            fail shorts: 1 shorts: _023151_ to net12690 to the inside of u_port7

A script that compares the routed top's wires inside each partition's outline
with the partition's own routed wires found two overlaps, both at
``u_port7``'s east edge: the top's M6 of ``_023151_`` on the partition's
``net3357`` and the top's M4 of ``net12690`` on ``net3323``. These are the
outputs of two input buffers and run on the track next to an ``ebus_in``
pin. The abstract written by the router had them as obstructions (M6 from
58.048 to 59.603 um at 70.336 to 70.368 um), and ``scripts/abstract_pins.py``
removed them. The end-of-line keep-out box beside the pin's inner end reached
4 nm into that obstruction. The script cut the obstruction into slabs across
its full width above and below the box and pieces beside it, every one of
them thinner than the layer's 32 nm, and dropped them all as slivers.

The script now cuts into full-width or full-height slabs, whichever keeps
more area in pieces of at least the layer's width. On the partition's
abstract this keeps 58 obstruction shapes that were lost before, among them
both wires. On ``top_s16e``, ``top_s16g`` and ``top_s16j`` the same comparison finds no top
wire on a partition wire of another net.

The ``make signoff`` of ``top_s16k``
------------------------------------

Every own check passed, and the partition's whole run ended in SIGNOFF PASS
(setup +16.9 ps, hold +1.3 ps). The top's whole run had passed 19 checks
when these records were written, among them LVS, electrical limits, slack
(setup +12.9 ps, hold +10.4 ps) and IR drop (1.34% and 1.21%), and had not
yet reported routing, DRC, mutants, the SDC audits, levels and goals
(``runs/make_signoff.rst``).

What is still open
------------------

- The egress goal (199.99 Gb/s). No RTL was changed in this round.
- The top's sign-off checks that had not reported on ``top_s16k``: routing,
  DRC, mutants, the SDC audits, levels and goals.
- Review item CR-15 (``doc/design_review.rst``).
- No check computes the synchronizers' settling time.
