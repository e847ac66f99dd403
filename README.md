# Stuttgart-MTNA

Stuttgart-MTNA is a 200G packet-to-MTN adaptation block for a metro transport
edge chip. It terminates eight 25G Ethernet clients, each in one copy of the
hardened port partition `mtna_port`, and carries their frames in 5 Gb/s slots
of two 100G MTN lanes and back. The top level `mtna_top` holds the eight
partitions, the ingress and egress buffers, the slot scheduler, the lane
transmitters and receivers with marker deskew, reassembly and an APB4 slave,
with 36 SRAM macros. It is built on ASAP7 with a 1.2 GHz core clock.

![Routed top level](runs/mtna_top.png)

The block is **not signed off**. Both levels are routed and streamed to GDS,
and each has had a whole run of the sign-off command on its final layout
(`runs/signoff_summary.rst`). The partition `mtna_port` is signed off: its run
ends in SIGNOFF PASS with 25 checks passed, mutants included. The top (run `top_final`) meets setup and hold in both modes at every
corner and passes LVS, DRC (on the deck's draw of 281 of 1,404 windows),
equivalence, crossings, bench, gatesim, coverage and the constraint audits; it
misses static IR drop (2.21% against its 1.5%), the mutant bar, the router
check at the partition pins, the buffering of the client ports and the egress
goal (199.96 Gb/s), and the project's flat timing (shift hold at the
partitions' synchronizers) and crossing report (one Gray bus at the slow
corner). Every open item stands in `signoff/pending` with its figure.

## Die outline

| Level | Core (um) | Starting utilization | Run |
| --- | --- | --- | --- |
| `mtna_top` | 772.85 x 171.72 (4.50:1) | 61.5% of the area outside the partitions | `top_routing`, unchanged in `top_closure` and `top_final` |
| `mtna_port` | 60.05 x 162.00 | 67.7% | `strip_outline` |

The partitions sit in one row on an 8.64 um control band, with 2.16 um
channels (one west of P0), and the east block is 273.0 um wide.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 833 ps, slow corner with OCV, hold at both corners | setup +16.4 ps, hold +6.6 ps in every mode and corner | sign-off, `partition_closure` |
| Core clock, top | as above | setup +21.3 ps, hold +6.5 ps in every mode and corner | sign-off, `top_final` |
| Mutants | 85% of 30, 70% of 20 | partition 93% and 75% (met); top 80% and 80% (all missed) | sign-off mutants |
| core_clk insertion and skew | 650 ps, 120 ps across levels | 405 to 585 ps, skew 107 ps over 90,231 sinks (tx_clk 364 to 454 ps, 29 ps) | `make clock_tree`, `top_final` |
| Partition cells | about 35,000 | 35,559 synthesized at `CLIENTS` = 6 | sign-off record |
| Top own cells | about 35,000 (ceiling 70,000) | 67,442 synthesized | sign-off record, `top_final` |
| Channels | at most 12 um | 2.16 um | `top_routing` |
| Scan chains | at most 2,000 flops | 1,406 (partition), 1,368 (top); all 80 shift through | `make scan_shift`, `top_final` |
| SLVT share | at most 28% | 4.3% of 39,753 cells (partition), 11.8% of 94,391 (top) | `make ci` (dry run of `top_final`) |
| IR drop | 0.5% partition, 1.5% top | partition 0.23%; top 2.21% VDD, 2.07% VSS (missed) | sign-off, `top_final` |
| Ingress throughput | 200 Gb/s | 200.01 Gb/s | bench `workload` |
| Egress throughput | 200 Gb/s | 199.96 Gb/s (missed) | bench `workload` |
| Lane skew aligned | 60 ns | 60.0 ns, 0 blocks lost | bench `deskew` |
| Coverage | 90% lines and branches | top 98.2% / 95.7%, partition 97.7% / 93.1% | sign-off coverage |
| Gray bus spread and delay | 150 ps, 700 ps at both corners | 37 of 38 buses pass; lane 1 deskew write pointer spreads 294 ps at the slow corner (missed) and 135 ps at the fast one | `make crossing_report`, `top_final` |

Run records are under `runs/`; `runs/runs.rst` holds the table of runs and
`runs/signoff.csv` the figures of the last whole sign-off runs.

## RTL freeze

RTL freeze is declared on the RTL of commit `eed0580`, the last that changed `rtl/`.
The last RTL changes before it each came from a report or a failing run: the
registered port index (the routed partition's setup report), the three-stage
egress reader (synthesis timing and the egress figure), the packer's slice
writes (the mutant check could not run), the guarded client reads (the
equivalence reference's x findings), the bank checks' start (gatesim from all
ones) and the control band's per-port reset copies (the top's setup report
after global route). A later RTL change needs a reason of the same kind.
Since the freeze, the reassembly context hands a packet that a port with fewer
than five slots closes before its end to the reader whole, where it was freed
unsent (the bench's failing `errors_closed` run).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's checks of the design description, the
testbench and coverage at both levels, the flow of the partition and the top
through detailed routing, fill, GDS and the final check of each routed level,
the sign-off command's early checks on both placed levels, the project's own
floorplan and SLVT checks, the equivalence of both routed netlists with the
RTL, and the faulty inputs that the own checks must reject. It ends with a line
`N passed, N failed`.

Other targets:

| Command | Result |
| --- | --- |
| `make signoff` | both levels to GDS and views, the sign-off command on each, and every own check (`SIGNOFF_JOBS`, and `SIGNOFF_FLAGS=--record` to write the figures to the run table) |
| `make LEVEL=mtna_port THREADS=8 gds views` | the routed partition, its GDS and hand-off views |
| `make LEVEL=mtna_top THREADS=8 gds views` | the partition first, then the routed top, its GDS and views |
| `make LEVEL=... final_check` | the routed level against CI's rules (routing, supplies, constraints, slack) |
| `make LEVEL=... equiv` | the routed netlist proved equal to the RTL |
| `make LEVEL=... scan_shift`, `four_state` | scan shift through every chain; no unknown control output after reset |
| `make flat_timing`, `clock_tree`, `crossing_report` | timing, clock trees and Gray buses across the hierarchy |

The hand-off views of a level are written to `build/LEVEL/views/`: GDS,
LEF, Liberty for the slow, typical and fast corners (each written in a
session of its own), netlist, SPEF and SDC for the `func` and `shift` modes.
`build/` holds every result; it may be a link to a cache folder. A stage is
redone only when the content of its inputs changes. The thread count is fixed
by `THREADS`, so that runs repeat.

The machine needs the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS counts as signed off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator and
Python 3. The synthesis, layout, simulation and equivalence tools and the
steps each one runs are listed in `tools/README.rst`.

## Contents

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `port/` the partition, `top/` the top |
| `macros/` | simulation models of the kit's SRAMs and register files |
| `tb/`, `model/` | top-level testbench and its reference model |
| `tests/unit/`, `tests/four_state/` | unit benches and the four-state reset benches |
| `tests/cases/` | faulty inputs that the own checks must reject |
| `constraints/` | SDC of both levels in the `func` and `shift` modes, and flat SDC for timing across the hierarchy |
| `flow/` | one Tcl script per stage, and level settings |
| `tools/` | tool layer: make include, synthesis script, equivalence job, tool notes |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks, the GDS merge and the layout picture |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |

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
  modes at both corners.
- `scripts/clock_tree.tcl`: insertion and skew of every clock across levels.
- `scripts/crossings.tcl`: each Gray bus's bit-to-bit spread and delay at both
  corners (the crossing report).
- `flow/final_check.tcl`: a routed level has no unrouted net, router
  violation, floating supply pin or unconstrained endpoint, and no negative
  slack that `signoff/pending` does not name.
- `scripts/clock_slew.tcl`: the slew at every pin of every clock tree against
  the SDC's clock-path limit, in both modes at both corners, for the partition
  alone and for the top timed flat with every partition copy.

## Status

- Every open item, with its figure, stands in `signoff/pending`; the last
  whole sign-off runs are summarized in `runs/signoff_summary.rst`.
- `CLIENTS` is 6, the value nearest to 35,000 partition cells. The top's own
  logic stays near 67,000 cells, above the plan's 35,000, because its
  line-wide stores hold 264-bit words.
- The partition's mutant check passes. The top's misses its bar of the whole
  draw at 24 of 30; its survivors are argued in `doc/verification.rst`.
- The bench's `errors_closed` run, which is not one of the sign-off runs,
  fails: packets that port 4 closes at their 64th line in a one-slot phase
  never reach the client, where the interface says they arrive closed in
  error. The RTL is frozen, so this stands as a listed miss.
- `make signoff` was run once from a clean checkout on an earlier commit: both
  layouts, the partition's sign-off, every own check and the equivalence proofs
  ran, but the top's sign-off run was ended by the machine running out of
  memory beside other runs, and the reject step failed on a quoting error that
  is now mended. The whole sign-off runs in `runs/signoff_summary.rst` and the
  own checks of `top_final` were run separately on the final layouts.
- In the top's whole run the sign-off command's `levels` check read an older,
  unfinished partition run under `build/` that had judged the same GDS, and
  failed; `--only levels` passed once that folder was moved out. Keep one
  partition run per GDS under `build/`.
- Egress throughput is 0.04 Gb/s short of its goal: the remaining idle spells
  come from egress bank conflicts, not from the reader's arbitration.
