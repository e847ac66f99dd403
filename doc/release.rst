Stuttgart-MTNA release 1.0
==========================

Release 1.0 hands the block to chip integration, which places four copies of
``mtna_top``. It is made from the layouts of runs ``partition_release`` and
``top_release``, which one ``make signoff`` built from a clean checkout of
commit ``79e9456`` (``runs/make_signoff.rst``). Later commits change only
documents, run records and the pending list.

The block is not signed off. The partition ``mtna_port`` ends in SIGNOFF
PASS. The top ``mtna_top`` does not, and its open items are listed below with
their figures and causes.

After 1.0 the top's layout was reworked, which this note does not cover: the
north gap's single row, the partition abstract's ports, keep-outs and cuts,
the Gray pointer regions, the channel and M9 straps, the east channel's strap
pair, the repair stage's shift and flat passes and tree sizing, the input
buffers held at both levels' pins, the lane pointers' synchronizer regions,
and the repair stage's Gray bus, slew and setup steps. The latest
``make signoff`` from a clean checkout, of commit ``d41420b``, built runs
``partition_s16b`` and ``top_s16k`` (``runs/make_signoff.rst``,
``runs/closure_round2.rst`` to ``runs/closure_round5.rst``). No release has
been declared from it, since the top is not signed off.

What the release holds
----------------------

Design
    The RTL of both levels (``rtl/``), the SRAM and register file models
    (``macros/``), the top-level testbench with its reference model (``tb/``,
    ``model/``) and the unit and four-state benches (``tests/``).

Implementation
    The constraints of both modes (``constraints/``), the flow from synthesis
    to GDS with its repair stage on the routed wires (``flow/``, ``tools/``,
    ``Makefile``), the sign-off configuration (``signoff/``) and the project's
    own checks (``scripts/``).

Hand-off views
    ``make LEVEL=mtna_port views`` and ``make LEVEL=mtna_top views`` write, to
    ``build/LEVEL/views/``, the merged GDS, the LEF abstract, Liberty for the
    slow, typical and fast corners (each written in a session with that corner
    alone, from constraints without driving cells), the netlist, a SPEF for
    each corner and the SDC of the ``func`` and ``shift`` modes, which read no
    file and carry every exception under its reason. The crossing report of
    every Gray bus is written by ``make crossing_report`` from the final
    layout.

Documents
    The specification, the interface, the integration notes, the timing
    models note, the verification note, the design review and this note
    (``doc/``), and the run records (``runs/``).

Sign-off verdicts
-----------------

``mtna_port``
    ``make signoff`` ran the sign-off command on the partition of run
    ``partition_release``: SIGNOFF PASS, 26 checks passed in both modes at
    the slow, typical and fast corners (setup +16.4 ps, hold +7.0 ps, IR
    0.21% on VDD and 0.22% on VSS, mutants 28 of 30 and 15 of 20, coverage
    98.2% of lines and 93.8% of branches, 35,559 synthesized cells,
    22.8 mW). ``signoff run signoff/mtna_port.toml --release`` on the same
    layout ends in::

        SIGNOFF PASS mtna_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    The partition is signed off for release 1.0.

``mtna_top``
    ``make signoff`` ran the sign-off command on the top of run
    ``top_release``::

        SIGNOFF FAIL mtna_top (not signed off): 23 passed; failed: drc, electrical; open: routing, ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

    Setup (+7.7 ps) and hold (+6.5 ps) are met in both modes at every corner,
    as are LVS, equivalence, crossings, bench, gatesim, coverage (99.2% and
    98.3%), mutants (27 of 30 and 16 of 20) and the constraint audits. The
    DRC and electrical checks failed on items first seen in this run, which
    the pending list now holds. The top is not signed off.

Open items
----------

Each open item stands in ``signoff/pending`` with its figure. Figures are
those of run ``top_release`` unless another run is named, and
``runs/closure.rst`` gives the cause and the tries of each.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Item
     - Figure and cause
     - Where
   * - IR drop at the top
     - 7.35% on VDD and 3.45% on VSS against 1.5%: the north gap's upper row has its VDD rail under the client pins, which leave room for few supply vias
     - sign-off ``ir``
   * - End-of-line faults at the partition pins
     - 1,192 on M4, 14 on M5 and 410 on M6, where the partition's own wire leaves a pin within the keep-out (9,818 in ``top_final``)
     - sign-off ``routing``
   * - DRC on the deck's draw
     - 2 M5 width markers at the north gap's east end and 1 V5 spacing marker at P7's west edge
     - sign-off ``drc``
   * - Port buffer
     - ``apb_rst_n`` meets its synchronizer's bypass mux with no buffer, since a later repair removed its reset branch buffer
     - sign-off ``electrical``
   * - Egress throughput
     - 199.99 Gb/s against 200: late first lines and the transmit buffer's restart rule lose 99 ppm
     - sign-off ``goals``
   * - ``core_clk`` insertion
     - 660.5 ps against 650 ps at the top's own registers
     - ``make clock_tree``
   * - Gray pointer spread
     - lane 0 transmit read pointer 153.7 ps against 150 ps at the slow corner
     - ``make crossing_report``
   * - Flat shift hold
     - 34 client transmit outputs by up to 6.9 ps at the fast corner
     - ``make flat_timing``
   * - Timing models
     - a few boundary arcs up to 2.9 ps faster than the layout, beyond tolerances of 1.2 to 3 ps
     - ``make compare_models``

The top's ``signoff run --release`` was not given: a release run fails on any
open item, and the top has the ones above, so it could only repeat the verdict
of the run in ``runs/make_signoff.rst`` after two more hours.

A weakness found by reading the RTL and checked by no run: a port with fewer
than five slots closes a packet at its 61st line, because reassembly stops
writing lines at 60 held, so a frame of 61 to 63 lines can arrive closed in
error where the interface stores it whole. This was repaired after the
release, with the other defects that the README lists under *RTL freeze*.
