# Stuttgart-MTNA

Stuttgart-MTNA is a 200G packet-to-MTN adaptation block for a metro transport
edge chip. It terminates eight 25G Ethernet clients, each in one copy of the
hardened port partition `mtna_port`, and carries their frames in 5 Gb/s slots
of two 100G MTN lanes and back. The top level `mtna_top` holds the eight
partitions, the ingress and egress buffers, the slot scheduler, the lane
transmitters and receivers with marker deskew, reassembly and an APB4 slave,
with 36 SRAM macros. It is built on ASAP7 with a 1.2 GHz core clock.

![Routed top level, run top_s19f](runs/mtna_top.png)

**Release 1.0** is made from runs `partition_release` and `top_release`, which
one `make signoff` built from a clean checkout of commit `79e9456`
(`runs/make_signoff.rst`, `doc/release.rst`). The block is **not signed
off**. The partition `mtna_port` ends in SIGNOFF PASS; the top `mtna_top`
does not.

Since the release the top's layout was reworked in four rounds
(`runs/closure_round2.rst` to `runs/closure_round5.rst`). Simulation against
the interface then found the defects listed under *RTL freeze*. The RTL was
repaired and both levels were laid out again (`runs/closure_round6.rst`). The
next round mended the partition abstract's end-of-line keep-outs and the
partition's test clock wire, and the top's placement and repair stage with
them (`runs/closure_round7.rst`). One `make signoff` from a clean checkout of
commit `185b2a7` built the partition (run `partition_s18a`), which passes its
whole sign-off run (26 checks), and is its current layout
(`runs/make_signoff.rst`).

The eighth round (`runs/closure_round8.rst`) found how far sign-off's routing
check holds obstructions beside a pin's end and cleared the partition
abstract that far, stopped the top's scan chains from drawing east block logic
along the strip during placement, and gave the repair stage hold cells for the
client outputs in shift and faster clock paths for late registers. The top's
current layout is run `top_s19f`, on which the sign-off command and the own
checks ran from the working tree (equivalence and the faulty inputs in CI's run
of the same flow), not from a clean checkout.
The top's run ends in SIGNOFF FAIL with 27 checks passed, DRC, routing, LVS,
equivalence, IR (1.34% and 1.21%), mutants (90% and 80%), bench (28 of 28),
gate-level simulation, the SDC audits, levels and goals among them, and one
failed: functional setup at the slow corner misses by 0.77 ps at one endpoint
on the nomination loop, where the flow's own extraction reads +4.8 ps. One own
check fails: 2 arcs of the top's fast timing model lie 0.03 ps outside their
tolerance. Both misses stand in `signoff/pending`.
The block is **not signed off**.

## Targets and results

Figures are from run `partition_s18a`, with the sign-off command and the own
checks run on it by `make signoff` from a clean checkout of commit `185b2a7`,
and from run `top_s19f`, with the sign-off command and the own checks run on
it from the working tree.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 833 ps, slow corner with OCV, hold at both corners | setup +9.7 ps, hold +4.9 ps in every mode and corner | sign-off, `partition_s18a` |
| Core clock, top | as above | **setup -0.77 ps** at 1 of 54,064 endpoints (functional, slow corner; in `signoff/pending`); every other mode and corner meets setup, and hold is met in every mode and corner (+1.1 ps) | sign-off, `top_s19f` |
| Port budgets | 40% client, 50% lane, 5 ns APB | met at both levels (in the sign-off slack) | sign-off, both |
| Clock-path slew | 60 ps at every tree pin (specification) | partition 47.4 ps in both modes; top flat 55.1 ps in both modes (SRAM clock buffers of `core_clk`, and of `test_clk` in shift) | `make clock_slew`, `top_s19f` |
| core_clk insertion and skew | 650 ps, 120 ps across levels | 442.7 to 612.9 ps, skew 90.5 ps | `make clock_tree`, `top_s19f` |
| Other clocks | 380 ps, 60 ps at the top | met; the closest is `mtn0_rx_clk` at 310.8 ps and `mtn1_rx_clk` with 20.2 ps of skew | `make clock_tree`, `top_s19f` |
| Gray bus spread and delay | 150 ps, 700 ps at both corners | 38 of 38 buses pass; worst spread 98.0 ps (`u_mtn0_rx.wr_gray`), worst delay 535.9 ps (`u_mtn0_tx.u_fifo.rd_gray`) | `make crossing_report`, `top_s19f` |
| Flat timing across levels | every path of both modes at both corners | passes; shift hold +3.2 ps (fast) and +22.6 ps (slow), functional setup +4.8 ps and hold +2.3 ps | `make flat_timing`, `top_s19f` |
| Reset wire to the partitions | 400 ps | 187.4 ps to `u_port0/core_rst_n`, 116.8 ps inside the bound less the partition's setup | sign-off, `top_s19f` |
| IR drop | 0.5% partition, 1.5% top | partition 0.21% VDD, 0.20% VSS; top 1.34% VDD, 1.21% VSS (`runs/mtna_top_ir.png`) | sign-off |
| Electrical | Liberty and SDC limits, a buffer at every port | met at both levels | sign-off |
| Routing and DRC | no fault | no fault at either level: 0 router violations in the flow, and sign-off's routing and DRC checks pass | sign-off, `top_s19f` |
| Mutants | 85% of 30, 70% of 20 | partition 93% and 70%; top 90% and 80% | sign-off, both |
| Coverage | 90% lines and branches | partition 98.0% and 93.6%; top 98.8% and 97.5% | sign-off (the top's figure from CI's run of the same RTL; the coverage check of `top_s19f` passed) |
| Partition cells | about 35,000 | 35,569 synthesized at `CLIENTS` = 6 | sign-off |
| Top own cells | about 35,000 planned; the limits' 70,000 may be exceeded by half in synthesis | 70,187 synthesized | sign-off, `top_s19f` |
| SLVT share | at most 28% | 5.1% of 42,934 cells (partition), 9.9% of 122,560 (top) | own check |
| Die outline | 9,728 um2 partition, 132,714 um2 top (locked) | 9,727.8 and 132,713.5 um2 | sign-off |
| Starting utilization | 68% partitions, 62% top | 67.8% and 62.4% (placed 71.4% and 67.2%) | floorplan check |
| Channels | at most 12 um | 2.16 um | floorplan check |
| Scan chains | at most 2,000 flops | 1,407 (partition), 1,382 (top); all 80 chains shift through | `make scan_shift` |
| Ingress throughput | 200 Gb/s | 200.01 Gb/s | bench `workload` |
| Egress throughput | 200 Gb/s | 200.01 Gb/s | bench `workload` |
| Lane skew aligned | 60 ns | 60.0 ns, 0 blocks lost | bench `deskew` |
| Timing models | within the tolerance of each arc (timing models note) | partition: every arc at all three corners (5,719 a corner); top: every arc of the slow and typical models (9,563 a corner), and **2 arcs of the fast model outside their tolerance**, the setup of `mtn0_rx_data[45]` at 1.41 ps against 1.38 ps (in `signoff/pending`) | `make compare_models`, `top_s19f` |
| Power | none | partition 24.0 mW; top 474.1 mW with the partitions, on the workload (an estimate, since the SRAMs have only the specification's figures) | sign-off, `top_s19f` |

Clock insertion and skew at the slow corner, both levels timed flat
(`make clock_tree`, and `scripts/test_clock_tree.tcl` for `test_clk`, on run
`top_s19f`; the integration notes give the release's typical and fast
corners):

| Clock | Sinks | Insertion (ps) | Skew (ps) | Limit (insertion, skew) |
| --- | --- | --- | --- | --- |
| `core_clk` | 90,470 | 443 to 613 | 91 | 650, 120 |
| `tx_clk` | 1,580 | 376 to 486 | 49 | 650, 120 |
| `port<p>_rx_clk` | 2,442 each | 178 to 231 | 18 | 650, 120 |
| `mtn0_rx_clk` | 283 | 253 to 311 | 18 | 380, 60 |
| `mtn1_rx_clk` | 283 | 195 to 250 | 20 | 380, 60 |
| `apb_clk` | 95 | 220 to 258 | 3 | 380, 60 |
| `test_clk` (shift) | 112,247 | 362 to 629 | 195 | none |

Run records are under `runs/`: `runs/runs.rst` holds the table of runs,
`runs/closure.rst` and `runs/closure_round2.rst` to `runs/closure_round8.rst`
the causes and fixes of the eight closure rounds, and
`runs/signoff.csv` the figures of the recorded sign-off runs.

## Die outline

| Level | Core (um) | Starting utilization | Run |
| --- | --- | --- | --- |
| `mtna_top` | 772.85 x 171.72 (4.50:1) | 62.4% of the area outside the partitions | `top_s19f`; outline unchanged since `top_routing` |
| `mtna_port` | 60.05 x 162.00 | 67.8% | `partition_s18a`; outline unchanged since `strip_outline` |

The partitions sit in one row on an 8.64 um control band, with 2.16 um
channels (one west of P0), under the north gap, whose single row holds a
buffer for every client port, and the east block is 273.0 um wide.

## RTL freeze

RTL freeze is declared on the RTL of commit `eed0580`. The last RTL changes before it each came from a report or a failing
run: the registered port index (the routed partition's setup report), the
three-stage egress reader (synthesis timing and the egress figure), the
packer's slice writes (the mutant check could not run), the guarded client
reads (the equivalence reference's x findings), the bank checks' start
(gatesim from all ones) and the control band's per-port reset copies (the
top's setup report after global route). A later RTL change needs a reason of
the same kind. Since the freeze, the reassembly context hands a packet that a
port with fewer than five slots closes before its end to the reader whole,
where it was freed unsent (the bench's failing `errors_closed` run).

After release 1.0, simulation of the top against the interface found the
defects below, and a reading of the top's constraints a reset bound that
constrained nothing. The RTL changed for each of them, and the design was laid
out again (runs `partition_s17a` and `top_s17h`, `runs/closure_round6.rst`;
the current layouts `partition_s18a` and `top_s19f` are of the same RTL).
The changes of the scheduler, repackers and reassembly were reviewed as the
plan was (`doc/design_review.rst`, items CR-16 to CR-23).

| Defect | Change |
| --- | --- |
| 88-octet frames at line rate on every port were cut for credit | the scheduler ranks ports by the slot that a fetched line serves, a packet's first line moves once its second is issued, and no line is fetched from the bank of the next line write |
| an idle block inside a packet on a lane at line rate | the same ranking, by when each repacker runs out of blocks |
| stored frames of 61 to 63 lines were closed in error | reassembly stores 63 lines and closes a longer frame in its 63rd |
| early closes on a slow port were sent only at some start positions | every short packet of a slow port takes a free line write and is handed to the reader |
| a packet closed in the lane word of its second line was freed | it is queued with its lines and sent ending in an error block |
| a frame ended by the next start counted in RX_ABORTS | it counts in RX_FCS_ERRORS |
| an error character in a start word passed as data | a start word that is not the preamble starts an errored frame |
| data blocks carried the sync header 2'b01, sent in the reverse of IEEE 802.3 Clause 49's order | data blocks carry 2'b10 and control blocks 2'b01, bit 0 first |
| the 400 ps bound from the reset pins to the partitions was outranked by the 833 ps bound | the bound names the reset ports as well (constraints only) |

The tests for these are the bench runs `line_rate` and `closes` and the sync
header check of the lane monitor, each seen to fail on the RTL before the
change. No ECO script or patch was made for the layout before these changes,
so none is left to keep.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's checks of the design description, the
testbench, coverage and mutants at both levels, the flow of the partition and
the top through detailed routing, the repair stage, fill, GDS and the final
check of each routed level, the sign-off command's early checks on both placed
levels, the project's own floorplan and SLVT checks, the equivalence of both
routed netlists with the RTL, and the faulty inputs that the own checks must
reject. It ends with a line `N passed, N failed`.

Other targets:

| Command | Result |
| --- | --- |
| `make signoff` | both levels to GDS and views, the sign-off command on each, and every own check (`SIGNOFF_FLAGS=--record` writes the figures to the run table); run it from a clean checkout, never with `-n`, since make runs recipe lines that call make even then |
| `make LEVEL=mtna_port THREADS=8 gds views` | the routed partition, its GDS and hand-off views |
| `make LEVEL=mtna_top THREADS=8 gds views` | the partition first, then the routed top, its GDS and views |
| `make LEVEL=... final_check` | the routed level against CI's rules (routing, supplies, constraints, slack) |
| `make LEVEL=... equiv` | the routed netlist proved equal to the RTL |
| `make LEVEL=... scan_shift`, `four_state` | scan shift through every chain; no unknown control output after reset |
| `make LEVEL=... compare_models` | each corner's Liberty model against the routed level |
| `make flat_timing`, `clock_tree`, `clock_slew`, `crossing_report` | timing, clock trees, clock-path slew and Gray buses across the hierarchy |
| `make ir_map` | the top's IR drop map from its sign-off run (`runs/mtna_top_ir.png`) |

The hand-off views of a level are written to `build/LEVEL/views/`: GDS,
LEF, Liberty and SPEF for the slow, typical and fast corners (each Liberty
written in a session of its own), netlist, and SDC for the `func` and `shift`
modes. `build/` holds every result; it may be a link to a cache folder. A
stage is redone only when the content of its inputs changes. The thread count
is fixed by `THREADS`, so that runs repeat; `make signoff` and CI use 8.

The machine needs the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS counts as signed off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator and
Python 3 with NumPy. The synthesis, layout, simulation and equivalence tools
and the steps each one runs are listed in `tools/README.rst`.

## Contents

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `port/` the partition, `top/` the top |
| `macros/` | simulation models of the kit's SRAMs and register files |
| `tb/`, `model/` | top-level testbench and its reference model; `tb/probe/` a diagnosis probe outside the sign-off bench |
| `tests/unit/`, `tests/four_state/` | unit benches and the four-state reset benches |
| `tests/cases/` | faulty inputs that the own checks must reject |
| `constraints/` | SDC of both levels in the `func` and `shift` modes, and flat SDC for timing across the hierarchy |
| `flow/` | one Tcl script per stage, and level settings and scripts |
| `tools/` | tool layer: make include, synthesis script, equivalence job, tool notes |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks, the GDS merge, the abstract's pin shapes, pictures and pin tables |
| `doc/` | specification, interface, integration notes, timing models, design review, verification, release |
| `runs/` | run table, run records, sign-off excerpts and pictures |

## Own checks

Where the sign-off command does not measure a target, a short script of the
project stands in. Each was seen to fail on a faulty input kept in
`tests/cases/`, and `make signoff` runs them all.

- `scripts/check_floorplan.py`: starting utilization, aspect, channels,
  macro positions, orientation and keep-outs, pin sides and layers, scan chain
  lengths and ends, routing layers.
- `scripts/count_slvt.py`: the SLVT share of cells.
- `scripts/scan_shift.py`: a shift simulation through every chain of the
  routed netlists (8 in the partition, 80 at the top with the partitions').
- `tests/four_state/`: after reset no control output is unknown, at both
  levels.
- `scripts/flat_timing.tcl`: both netlists with every copy's SPEF, in both
  modes at both corners. In `shift` it keeps only the scan flops' conditional
  checks of `D`, which the Liberty makes only while `SE` is 0.
- `scripts/clock_tree.tcl`: insertion and skew of every clock across levels.
- `scripts/clock_slew.tcl`: the slew at every pin of every clock tree against
  the SDC's clock-path limit, in both modes at both corners, for the partition
  alone and for the top timed flat with every partition copy.
- `scripts/crossings.tcl`: each Gray bus's bit-to-bit spread and delay at both
  corners (the crossing report).
- `scripts/compare_models.tcl`: each corner's Liberty model of a level against
  its routed layout and that corner's SPEF, within a tolerance derived in the
  timing models note.
- The views target: each hand-off SDC reads no file, names no path, keeps its
  port delays and gives every exception its reason.
- `flow/final_check.tcl`: a routed level has no unrouted net, router
  violation, floating supply pin or unconstrained endpoint, and no negative
  slack that `signoff/pending` does not name.

`scripts/test_clock_tree.tcl` and `scripts/pin_table.py` measure figures for
the integration notes and are no checks.
