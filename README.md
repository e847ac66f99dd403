# Stuttgart-MTNA

Stuttgart-MTNA is a 200G packet-to-MTN adaptation block for a metro transport
edge chip. It terminates eight 25G Ethernet clients, each in one copy of the
hardened port partition `mtna_port`, and carries their frames in 5 Gb/s slots
of two 100G MTN lanes and back. The top level `mtna_top` holds the eight
partitions, the ingress and egress buffers, the slot scheduler, the lane
transmitters and receivers with marker deskew, reassembly and an APB4 slave,
with 36 SRAM macros. It is built on ASAP7 with a 1.2 GHz core clock.

![Routed top level, run top_s14d](runs/mtna_top.png)

**Release 1.0** is made from runs `partition_release` and `top_release`, which
one `make signoff` built from a clean checkout of commit `79e9456`
(`runs/make_signoff.rst`, `doc/release.rst`). The block is **not signed
off**. The partition `mtna_port` ends in SIGNOFF PASS; the top `mtna_top`
does not.

Since the release the top's layout was reworked in two rounds
(`runs/closure_round2.rst`, `runs/closure_round3.rst`). A second `make signoff`
from a clean checkout, of commit `7298ef5`, built both levels again (runs
`partition_release`, whose layout is unchanged, and `top_s14c`) and ran the
sign-off command and every own check on them (`runs/make_signoff.rst`). One
script changed after it: the Gray pointer regions no longer overlap, which
failed sign-off's placement check in `top_s14c`. The figures below are those
of run `top_s14d`, which the current scripts build, from the own checks and
the sign-off command's layout checks on it, and from the clean run's whole
sign-off where a check does not depend on the top's layout (bench, coverage,
mutants).

The partition passes its whole sign-off run (26 checks). The top meets setup
and hold in both modes at every corner, the electrical limits, IR drop (1.38%
and 1.44% against 1.5%), LVS, DRC and every Gray bus, clock slew and clock tree
target. Open at the top: 8 end-of-line faults at one pin of each partition
(558 in `top_round2`), the egress goal (199.99 Gb/s), flat shift hold at two
client outputs (0.6 ps), and the timing models' fit. Each stands in
`signoff/pending` with its figure.

## Targets and results

Top figures are from run `top_s14d`: the own checks and the sign-off
command's layout checks on it (`runs/closure_round3.rst`), with bench,
coverage and mutants from the whole sign-off run of `make signoff` on
`top_s14c`, since those checks read the RTL alone.
Partition figures are from that `make signoff` run, on the partition's
unchanged layout.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 833 ps, slow corner with OCV, hold at both corners | setup +16.4 ps, hold +7.0 ps in every mode and corner | sign-off, `partition_release` |
| Core clock, top | as above | setup +48.0 ps, hold +10.3 ps in every mode and corner | sign-off, `top_s14d` |
| Port budgets | 40% client, 50% lane, 5 ns APB | met at both levels (in the sign-off slack) | sign-off, both |
| Clock-path slew | 60 ps at every tree pin (specification) | 49.1 ps (partition), 54.0 ps (top) | `make clock_slew`, `top_s14d` |
| core_clk insertion and skew | 650 ps, 120 ps across levels | 471.3 to 618.2 ps, skew 63.7 ps | `make clock_tree`, `top_s14d` |
| Other clocks | 380 ps, 60 ps at the top | met; the closest is `mtn1_rx_clk` at 55.9 ps of skew | `make clock_tree`, `top_s14d` |
| Gray bus spread and delay | 150 ps, 700 ps at both corners | 38 of 38 buses pass; worst spread 61.4 ps, worst delay 421.9 ps | `make crossing_report`, `top_s14d` |
| Flat timing across levels | every path of both modes at both corners | functional passes at both corners, shift at the slow corner; shift hold misses by 0.6 ps at two client outputs at the fast corner | `make flat_timing`, `top_s14d` |
| IR drop | 0.5% partition, 1.5% top | partition 0.21% VDD, 0.22% VSS; top 1.38% VDD, 1.44% VSS | sign-off (`runs/mtna_top_ir.png`), `top_s14d` |
| Electrical | Liberty and SDC limits, a buffer at every port | met at both levels | sign-off, `top_s14d` |
| Routing and DRC | no fault | partition clean; top 8 end-of-line faults on M4, one at a pin of each partition; no DRC marker outside a stock block's classes | sign-off, `top_s14d` |
| Mutants | 85% of 30, 70% of 20 | partition 93% and 75%; top 90% and 80% | sign-off, `make signoff` |
| Coverage | 90% lines and branches | partition 98.2% / 93.8%; top 99.2% / 98.3% | sign-off, `make signoff` |
| Partition cells | about 35,000 | 35,559 synthesized at `CLIENTS` = 6 | sign-off |
| Top own cells | about 35,000 (ceiling 70,000) | 67,475 synthesized | sign-off |
| SLVT share | at most 28% | 4.1% of 42,403 cells (partition), 12.4% of 116,737 (top) | own check, `make signoff` and `top_s14d` |
| Die outline | 9,728 um2 partition, 132,714 um2 top (locked) | 9,727.8 and 132,713.5 um2 | sign-off |
| Starting utilization | 68% partitions, 62% top | 67.7% and 61.6% | floorplan check |
| Channels | at most 12 um | 2.16 um | floorplan check |
| Scan chains | at most 2,000 flops | 1,406 (partition), 1,368 (top); all 80 chains shift through | `make scan_shift`, `top_s14d` |
| Ingress throughput | 200 Gb/s | 200.01 Gb/s | bench `workload` |
| Egress throughput | 200 Gb/s | 199.99 Gb/s (missed; 199.96 by the former count) | bench `workload` |
| Lane skew aligned | 60 ns | 60.0 ns, 0 blocks lost | bench `deskew` |
| Power | none | partition 22.8 mW, top 461.1 mW (the SRAMs at the specification's figures) | sign-off, `top_s14d` |

Clock insertion and skew at the slow corner, both levels timed flat
(`make clock_tree`, and `scripts/test_clock_tree.tcl` for `test_clk`, on run
`top_s14d`; the integration notes give the release's typical and fast
corners):

| Clock | Sinks | Insertion (ps) | Skew (ps) | Limit (insertion, skew) |
| --- | --- | --- | --- | --- |
| `core_clk` | 90,232 | 471 to 618 | 64 | 650, 120 |
| `tx_clk` | 1,580 | 372 to 489 | 54 | 650, 120 |
| `port<p>_rx_clk` | 2,442 each | 191 to 242 | 15 | 650, 120 |
| `mtn0_rx_clk` | 283 | 171 to 223 | 20 | 380, 60 |
| `mtn1_rx_clk` | 283 | 253 to 353 | 56 | 380, 60 |
| `apb_clk` | 95 | 235 to 288 | 12 | 380, 60 |
| `test_clk` (shift) | 112,009 | 359 to 646 | 216 | none |

Run records are under `runs/`: `runs/runs.rst` holds the table of runs,
`runs/closure.rst`, `runs/closure_round2.rst` and `runs/closure_round3.rst`
the causes and fixes of the three closure rounds, and
`runs/signoff.csv` the figures of the recorded sign-off runs.

## Die outline

| Level | Core (um) | Starting utilization | Run |
| --- | --- | --- | --- |
| `mtna_top` | 772.85 x 171.72 (4.50:1) | 61.6% of the area outside the partitions (61.5% before the north gap kept a single row) | `top_s14d`; outline unchanged since `top_routing` |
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
