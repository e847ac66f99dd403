Closure, fourth round
=====================

Run ``top_s14d`` met every layout check of sign-off but routing, where eight
end-of-line faults stood at one pin of each partition. Flat timing missed
shift hold by 0.6 ps at two client outputs, the timing models' fit was open
with no known cause, and the egress goal was open. This round worked on the
repair stage, the abstract and the top's grid. The RTL, the partition's
layout and the constraints did not change.

==================  ===========================================================================
Run                 What changed
==================  ===========================================================================
``top_s15a``        The repair stage's shift pass runs one corner a session and pads client
                    outputs ahead of their port buffers (``top_s14d``'s routed database)
``top_s15b``        The abstract clears the end-of-line keep-out to the sides beyond each
                    pin's inner end; a last repair pass pads the outputs that flat timing
                    lists
``top_s15c``        A strap pair east of the last macro column; the last pass also pads
                    partition inputs that flat timing lists
==================  ===========================================================================

``top_s15a`` was built again by ``make signoff`` in a clean clone, which was
stopped after its own checks and the partition's sign-off run to start the
next round. Two more ``make signoff`` runs were stopped early: one of the
commit of ``top_s15b``, once its IR miss was known, and one of that commit with
the abstract change taken back, kept as a fallback while ``top_s15c`` was
checked. ``top_s15b`` and ``top_s15c`` had the own checks and sign-off's
checks of the layout items that they changed. The last ``make signoff``
(``runs/make_signoff.rst``) built ``top_s15c`` again from a clean checkout.

Shift hold at the client outputs (flat timing)
----------------------------------------------

Flat timing of ``top_s14d`` in shift at the fast corner::

    FAIL test_clk: hold WNS -0.6 ps over 2 endpoints, worst at port1_tx_data[62]

The repair stage's shift pass had read 10.5 ps there. It loaded both corners,
and the tester's port budgets count from the register whose clock arrival
lies nearest the mean, which with two corners loaded is a register near the
mean of neither. With the fast corner alone the same database read 3.9 ps.
The hold repair cannot mend it, since each client port buffer and both its
nets are dont_touch: in a trial on that database with the fast corner alone
it put 3,722 hold buffers elsewhere and left the outputs at 3.9 ps.

The shift pass now runs one session a corner, fast first, and each output
under the margin gets a delay buffer (BUFx2, about 11 ps at the fast corner)
between the partition's pin and its port buffer, beside the port buffer. On
``top_s14d``'s routed database that padded 47 outputs, and flat timing passed
in both modes at both corners (``top_s15a``, shift hold +1.8 ps fast and
+3.4 ps slow).

The register nearest the mean is still chosen among the top's own registers
when the top is timed with the partition's model, and among all registers when
it is timed flat. In ``top_s15b`` the flat choice lay 19 ps later than the
top's, and eight outputs that the shift pass had left over its margin missed
by up to 2.1 ps::

    top alone  u_ingress.g_port[5].u_repacker.store_data[0][160]$_DFFE_PP_/CLK   326.66 ps
    flat       u_port3/u_tx_buffer.u_fifo.storage[2][257]$_DFFE_PP_/CLK          345.37 ps

The repair stage therefore ends with a pass driven by flat timing. The
repaired top and the routed partition are timed flat in shift at each corner,
as the check times them, and every output and every path from a top pin into
a partition that is under 5 ps of hold is padded on the top's side, one
buffer for every 10 ps that it lacks. In ``top_s15b`` it padded 36 outputs.
In ``top_s15c`` a partition's scan chain head, driven from ``scan_in[63]``,
missed by 0.6 ps after the outputs were padded, so the pass now takes paths
into partitions as well (90 outputs and 3 chain heads).

=============  ==========================  ==========================
Run            Shift hold, fast            Shift hold, slow
=============  ==========================  ==========================
``top_s14d``   -0.6 ps (2 outputs)         +0.7 ps
``top_s15a``   +1.8 ps                     +3.4 ps
``top_s15b``   -2.1 ps (8 outputs) before  +4.0 ps
               the flat pass, +1.5 ps
               after it
``top_s15c``   -0.6 ps (1 chain head)      +12.7 ps after
               before inputs were padded,
               +4.2 ps after
=============  ==========================  ==========================

End-of-line faults at ``ibus_in_line[208]`` (routing)
----------------------------------------------------

The fault of ``u_port7``::

    Lef58EolKeepOut/M4: _023960_ and inst:u_port7 at 438.016 120.948 um

lies at the pin's inner end, 0.400 um inside the partition, where the top's
wire and the pin's metal end together. The M4 keep-out reaches 48 nm beyond
the end and 24.25 nm to each side. The abstract held an obstruction of
0.009 x 0.024 um at 0.400 to 0.409 um on the next track below, a piece of the
bloat around the partition's wire there, which ends at 0.381 um. The script
cleared the keep-out on the pin's own track only, and read the side
extension as 24 nm, so a piece 0.25 nm inside it was kept.

The keep-out is now cleared to the sides as well, but only beyond the pin's
end, where the partition's own layout keeps it free, and its sizes are rounded
up. The side extension along the pin, which left slivers beside the top's
wires when it was cleared (``runs/closure_round3.rst``), is left alone. Sign-off's
routing check of ``top_s15b``::

    FAIL  routing      6 of 7 items passed, 918 s
            fail pending/*: nothing fails under the pending row mtna_top:routing: remove the row

The row went, and ``top_s15c`` passed routing with 6 of 6 items.

=============  =============
Run            M4 faults
=============  =============
``top_round2`` 246
``top_s14d``   8
``top_s15b``   0
``top_s15c``   0
=============  =============

IR drop beside the queue descriptors' register file
---------------------------------------------------

The new abstract changed the top's placement, and sign-off's IR check of
``top_s15b`` failed::

    fail drop/VDD: 1.6033 % (at most 1.5), 11.2 mV at rebuffer22857 (749.196, 31.05)

The core's M7 pair at 747.2 and 748.3 um falls on the halo of the queue
descriptors' register file (739.5 to 747.9 um, halo to 748.9 um) and is cut
over the file's height. The rows east of it drew from the straps at
758.0 and 759.1 um, 10 um away, where elsewhere no row is more than 5.4 um from
a strap. ``top_s14d`` had passed at 1.38% and 1.44% with cells that drew less
there. The grid script now puts a pair just east of the last macro column's
halo (749.43 um), and ``top_s15c`` passed: 1.34% on VDD, at a lane 0 deskew
register file, and 1.21% on VSS.

==============  =========  =========
Run             VDD        VSS
==============  =========  =========
``top_s14d``    1.38%      1.44%
``top_s15b``    1.60%      passed
``top_s15c``    1.34%      1.21%
==============  =========  =========

Timing models
-------------

The cause of the setup misses was found, and is given in *Stuttgart-MTNA
timing models*, *Cause of the setup misses*: the model writer times the wire
from each input pin at no slew. Six settings of the writing session did not
change the tables. The cure, an input buffer at each pin with a long wire,
needs a new hardening of both levels and was not made, so the model fit stays
in the pending list.

Sign-off's checks of ``top_s15b`` and ``top_s15c``
--------------------------------------------------

``top_s15b``, with ``--only placement,electrical,slack,ir,lvs`` and
``--only routing``: placement, electrical, slack (setup +26.9 ps, hold
+10.1 ps), LVS and routing passed, IR failed as above. ``top_s15c``, with
``--only ir,routing,placement,electrical,slack`` before the chain heads were
padded: all five passed (setup +21.2 ps, hold +10.3 ps). Its own checks:
clock tree, clock slew and crossing report (38 of 38) passed, and flat timing
as in the table above. DRC and LVS of ``top_s15c`` were read only in the
``make signoff`` run.

What is still open
------------------

- The egress goal (199.99 Gb/s). No RTL was changed in this round.
- The timing models' fit, as above.
- Review items CR-11 and CR-15 (``doc/design_review.rst``).
