# Stuttgart-MTNA

Stuttgart-MTNA is a 200G packet-to-MTN adaptation block for a metro transport
edge chip. It terminates eight 25G Ethernet clients, each in one copy of the
hardened port partition `mtna_port`, and carries their frames in 5 Gb/s slots
of two 100G MTN lanes and back. The top level `mtna_top` holds the eight
partitions, the ingress and egress buffers, the slot scheduler, the lane
transmitters and receivers with marker deskew, reassembly and an APB4 slave,
with 36 SRAM macros. It is built on ASAP7 with a 1.2 GHz core clock.

![Routed top level, run top_s16k](runs/mtna_top.png)

**Release 1.0** is made from runs `partition_release` and `top_release`, which
one `make signoff` built from a clean checkout of commit `79e9456`
(`runs/make_signoff.rst`, `doc/release.rst`). The block is **not signed
off**. The partition `mtna_port` ends in SIGNOFF PASS; the top `mtna_top`
does not.

Since the release the top's layout was reworked in four rounds
(`runs/closure_round2.rst` to `runs/closure_round5.rst`). The latest
`make signoff` from a clean checkout, of commit `d41420b`, built both levels
again (runs `partition_s16b` and `top_s16k`, byte for byte the working tree's
builds) and ran the sign-off command and every own check on them
(`runs/make_signoff.rst`). Later commits change only documents and run
records. The figures below are from that run.

The partition passes its whole sign-off run (26 checks). The top's whole run
had not finished when these records were written. Of its checks, placement,
size, structure, grid, design, crossings, equivalence, LVS, bench,
coverage, electrical limits, parasitics, setup and hold in both modes at
every corner, corners, power, RTL, macros, IR drop (1.34% and 1.21% against
1.5%) and gate-level simulation had passed. Routing, DRC, mutants, the SDC
audits, levels and goals had not yet reported for this layout. The egress
goal (199.99 Gb/s) stays open in `signoff/pending` with its cause and three
attempts. Every own check passes, the timing models' fit included.

## Targets and results

Figures are from the `make signoff` run of commit `d41420b` (runs
`partition_s16b` and `top_s16k`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 833 ps, slow corner with OCV, hold at both corners | setup +16.9 ps, hold +1.3 ps in every mode and corner | sign-off, `partition_s16b` |
| Core clock, top | as above | setup +12.9 ps, hold +10.4 ps in every mode and corner | sign-off, `top_s16k` |
| Port budgets | 40% client, 50% lane, 5 ns APB | met at both levels (in the sign-off slack) | sign-off, both |
| Clock-path slew | 60 ps at every tree pin (specification) | 53.5 ps (partition), 56.1 ps (top) | `make clock_slew`, `top_s16k` |
| core_clk insertion and skew | 650 ps, 120 ps across levels | 480.0 to 638.6 ps, skew 76.2 ps | `make clock_tree`, `top_s16k` |
| Other clocks | 380 ps, 60 ps at the top | met; the closest is `mtn1_rx_clk` at 313.8 ps and 30.2 ps of skew | `make clock_tree`, `top_s16k` |
| Gray bus spread and delay | 150 ps, 700 ps at both corners | 38 of 38 buses pass; worst spread 114.5 ps, worst delay 585.3 ps | `make crossing_report`, `top_s16k` |
| Flat timing across levels | every path of both modes at both corners | passes; shift hold +6.3 ps (fast) and +20.2 ps (slow), functional setup +6.4 ps | `make flat_timing`, `top_s16k` |
| IR drop | 0.5% partition, 1.5% top | partition 0.24% VDD, 0.21% VSS; top 1.34% VDD, 1.21% VSS (`runs/mtna_top_ir.png`) | sign-off, `top_s16k` |
| Electrical | Liberty and SDC limits, a buffer at every port | met at both levels | sign-off, `top_s16k` |
| Routing and DRC | no fault | partition: no fault; top: 0 router violations in the flow, sign-off routing and DRC not yet reported for this layout | sign-off, `top_s16k` |
| Mutants | 85% of 30, 70% of 20 | partition 93% and 75%; top not yet reported for this layout (90% and 80% on `top_s15c`, same RTL and bench) | sign-off |
| Coverage | 90% lines and branches | partition and top pass (3 of 3 items each) | sign-off |
| Partition cells | about 35,000 | 35,559 synthesized at `CLIENTS` = 6 | sign-off |
| Top own cells | about 35,000 (ceiling 70,000) | 67,475 synthesized (`top_s15c`, same RTL) | sign-off |
| SLVT share | at most 28% | 6.4% of 43,061 cells (partition), 11.2% of 117,481 (top) | own check |
| Die outline | 9,728 um2 partition, 132,714 um2 top (locked) | 9,727.8 and 132,713.5 um2 | sign-off |
| Starting utilization | 68% partitions, 62% top | 67.7% and 61.6% | floorplan check |
| Channels | at most 12 um | 2.16 um | floorplan check |
| Scan chains | at most 2,000 flops | 1,406 (partition), 1,368 (top); all 80 chains shift through | `make scan_shift` |
| Ingress throughput | 200 Gb/s | 200.01 Gb/s | bench `workload` |
| Egress throughput | 200 Gb/s | 199.99 Gb/s (missed; 199.96 by the former count) | bench `workload` |
| Lane skew aligned | 60 ns | 60.0 ns, 0 blocks lost | bench `deskew` |
| Timing models | within the tolerance of each arc (timing models note) | every arc of both levels at all three corners (5,719 and 9,563 a corner) | `make compare_models` |
| Power | none | partition 23.3 mW; the top's figure was not read from this run | sign-off |

Clock insertion and skew at the slow corner, both levels timed flat
(`make clock_tree`, and `scripts/test_clock_tree.tcl` for `test_clk`, on run
`top_s16k`; the integration notes give the release's typical and fast
corners):

| Clock | Sinks | Insertion (ps) | Skew (ps) | Limit (insertion, skew) |
| --- | --- | --- | --- | --- |
| `core_clk` | 90,232 | 480 to 639 | 76 | 650, 120 |
| `tx_clk` | 1,580 | 375 to 495 | 57 | 650, 120 |
| `port<p>_rx_clk` | 2,442 each | 191 to 242 | 14 | 650, 120 |
| `mtn0_rx_clk` | 283 | 226 to 282 | 19 | 380, 60 |
| `mtn1_rx_clk` | 283 | 241 to 314 | 30 | 380, 60 |
| `apb_clk` | 95 | 214 to 255 | 5 | 380, 60 |
| `test_clk` (shift) | 112,009 | 367 to 641 | 202 | none |

Run records are under `runs/`: `runs/runs.rst` holds the table of runs,
`runs/closure.rst` and `runs/closure_round2.rst` to `runs/closure_round5.rst`
the causes and fixes of the five closure rounds, and
`runs/signoff.csv` the figures of the recorded sign-off runs.

## Die outline

| Level | Core (um) | Starting utilization | Run |
| --- | --- | --- | --- |
| `mtna_top` | 772.85 x 171.72 (4.50:1) | 61.6% of the area outside the partitions (61.5% before the north gap kept a single row) | `top_s16k`; outline unchanged since `top_routing` |
| `mtna_port` | 60.05 x 162.00 | 67.7% | `strip_outline`, unchanged since |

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
