# Stuttgart-MTNA

Stuttgart-MTNA is a 200G packet-to-MTN adaptation block for a metro transport
edge chip. It terminates eight 25G Ethernet clients, each in one copy of the
hardened port partition `mtna_port`, and carries their frames in 5 Gb/s slots
of two 100G MTN lanes and back. The top level `mtna_top` holds the eight
partitions, the ingress and egress buffers, the slot scheduler, the lane
transmitters and receivers with marker deskew, reassembly and an APB4 slave,
with 36 SRAM macros. It is built on ASAP7 with a 1.2 GHz core clock.

![Routed top level, run top_s24e](runs/mtna_top.png)

**Release 1.0** is made from runs `partition_release` and `top_release`, which
one `make signoff` built from a clean checkout of commit `79e9456`
(`runs/make_signoff.rst`, `doc/release.rst`). The block is **not signed
off**. The partition `mtna_port` ends in SIGNOFF PASS; the top `mtna_top`
does not.

Since the release the top's layout was reworked in closure rounds
(`runs/closure_round2.rst` to `runs/closure_round11.rst`), and simulation
against the interface found the defects listed under *RTL freeze*, which the
RTL was changed for. The eleventh round frees every egress line and gives it
back to its port's quota at its read, at any free-line count, so that the
frame after a stored frame is kept across a table switch while the egress
buffer is nearly full, and lays the top out again. The current layouts are
runs `partition_s21a` (rebuilt on this machine byte for byte) and `top_s24e`,
of the RTL and scripts of commit `6fdbbd2`. The sign-off command and the own
checks ran on them from the working tree, not from a clean checkout.

The partition's whole sign-off run with the bench of this commit ends in
SIGNOFF PASS with 27 checks passed (setup +9.7 ps, hold +4.9 ps, mutants 28 of
30 and 14 of 20). The top's run on `top_s24e` was started without the four SDC
audits (clocks, sdc, constrained, exceptions), which take over three hours and
could not finish in this round, and it was still running when this was
written. It had passed lock, placement, size, structure, grid, design,
crossings, LVS, equivalence, electrical, parasitics, slack, corners, power,
the bench (28 of 28), coverage, IR (1.34% on VDD and 1.21% on VSS, so the
2.03% of `top_s23a` is mended), routing, macros, gate-level simulation (24 of
24) and RTL. Its DRC, mutant, level and goal checks had not reported. The own
checks pass on `top_s24e` except the clock-path slew check, which fails by
3.8 ps at three SRAM clock pins and stands in `signoff/pending`. The block is
**not signed off**.

## Targets and results

Figures are from runs `partition_s21a` and `top_s24e`, with the sign-off
command and the own checks run on them from the working tree of commit
`6fdbbd2`, and from the bench of that commit. The top's sign-off run had not
finished when this was written (see above).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 833 ps, slow corner with OCV, hold at both corners | setup +9.7 ps, hold +4.9 ps in every mode and corner | sign-off, `partition_s21a` |
| Core clock, top | as above | sign-off's slack check passes in every mode and corner (its figures were not read in this round); the flow's repair stage ends at setup +25.5 ps and hold +8.9 ps | sign-off, `top_s24e` |
| Port budgets | 40% client, 50% lane, 5 ns APB | met at both levels (in the sign-off slack) | sign-off, both |
| Clock-path slew | 60 ps at every tree pin (specification) | **63.8 ps** at the clock pin of one egress data macro at the slow corner, in both modes, and two more SRAM clock pins over 60 ps (63.3 ps at an ingress data macro), in `signoff/pending`; the deskew macros' pins are within 56.3 ps | `make clock_slew`, `top_s24e` |
| core_clk insertion and skew | 650 ps, 120 ps across levels | 462.4 to 593.8 ps, skew 58.9 ps | `make clock_tree`, `top_s24e` |
| Other clocks | 380 ps, 60 ps at the top; 650 ps, 120 ps into the partitions | met; `tx_clk` 376.1 to 518.7 ps with 77.4 ps of skew across levels, `mtn1_rx_clk` 245.9 to 316.2 ps with 27.7 ps | `make clock_tree`, `top_s24e` |
| Gray bus spread and delay | 150 ps, 700 ps at both corners | 38 of 38 buses pass; worst spread 54.1 ps (`u_mtn0_rx.wr_gray`), worst delay 452.3 ps (`u_mtn1_rx.wr_gray`) | `make crossing_report`, `top_s24e` |
| Flat timing across levels | every path of both modes at both corners | passes; functional setup +25.4 ps and hold +8.9 ps, shift hold +8.9 ps (fast) and +22.6 ps (slow) | `make flat_timing`, `top_s24e` |
| Reset wire to the partitions | 400 ps | within the bound (in the sign-off slack); the figure was not read on this layout | sign-off, `top_s24e` |
| IR drop | 0.5% partition, 1.5% top | partition 0.21%; top 1.34% VDD and 1.21% VSS (`top_s24e`; `top_s23a` read 2.03% on VSS) | sign-off |
| Electrical | Liberty and SDC limits, a buffer at every port | met at both levels | sign-off |
| Routing and DRC | no fault | partition: sign-off's routing and DRC checks pass; top: 0 router violations in the flow and sign-off's routing check passes, its DRC check had not reported | sign-off |
| Mutants | 85% of 30, 70% of 20 | partition 93% and 70%; top 87% (26 of 30) and 80% on `top_s23a`, not reported on `top_s24e` | sign-off |
| Coverage | 90% lines and branches | partition 98.0% and 93.6%; top passes | sign-off |
| Partition cells | about 35,000 | 35,569 synthesized at `CLIENTS` = 6 | sign-off |
| Top own cells | about 35,000 planned; the limits' 70,000 may be exceeded by half in synthesis | 74,400 synthesized | synthesis, `top_s24e` |
| SLVT share | at most 28% | 5.1% of 42,934 cells (partition), 12.4% of 121,575 (top) | own check |
| Die outline | 9,728 um2 partition, 132,714 um2 top (locked) | 9,727.8 and 132,713.5 um2 | sign-off |
| Starting utilization | 68% partitions, 62% top | 67.8% and **64.3%** (placed 71.4% and 69.7%); the top's miss stands in `signoff/pending` | floorplan check |
| Channels | at most 12 um | 2.16 um | floorplan check |
| Scan chains | at most 2,000 flops | 1,407 (partition), 1,520 (top); all 80 chains shifted through on `top_s23a`, and the shift was not run on `top_s24e` | `make scan_shift` |
| Ingress throughput | 200 Gb/s | 200.01 Gb/s | bench `workload` |
| Egress throughput | 200 Gb/s | 200.01 Gb/s in `workload`; **199.973 Gb/s** in 2 of 24 runs of 64- to 160-octet frames by the same method (bench `egress_gap`, clients +50 ppm, 50 ns of lane skew), from one lapse of 6 or 7 idle words between frames that follow directly on a lane; not mended, see the integration notes | bench `workload`, `egress_gap` |
| Lane skew aligned | 60 ns | 60.0 ns, 0 blocks lost | bench `deskew` |
| Timing models | within the tolerance of each arc (timing models note) | every arc of the top at all three corners (9,563 a corner) on `top_s24e`; the partition's views, byte for byte those of `partition_s21a`, passed with 5,719 a corner before | `make compare_models`, `top_s24e` |
| Power | none | partition 23.9 mW on the workload; the top's check passes on `top_s24e` | sign-off |

Clock insertion and skew at the slow corner, both levels timed flat
(`make clock_tree` on run `top_s24e`, and `scripts/test_clock_tree.tcl` for
`test_clk` on run `top_s21c`; the integration notes give the release's
typical and fast corners):

| Clock | Sinks | Insertion (ps) | Skew (ps) | Limit (insertion, skew) |
| --- | --- | --- | --- | --- |
| `core_clk` | 92,670 | 462 to 594 | 59 | 650, 120 |
| `tx_clk` | 1,580 | 376 to 519 | 77 | 650, 120 |
| `port<p>_rx_clk` | 2,442 each | 178 to 231 | 18 | 650, 120 |
| `mtn0_rx_clk` | 283 | 160 to 202 | 13 | 380, 60 |
| `mtn1_rx_clk` | 283 | 246 to 316 | 28 | 380, 60 |
| `apb_clk` | 95 | 254 to 298 | 2 | 380, 60 |
| `test_clk` (shift, `top_s21c`) | 114,439 | 370 to 641 | 199 | none |

Run records are under `runs/`: `runs/runs.rst` holds the table of runs,
`runs/closure.rst` and `runs/closure_round2.rst` to `runs/closure_round11.rst`
the causes and fixes of the eleven closure rounds, and
`runs/signoff.csv` the figures of the recorded sign-off runs.

## Die outline

| Level | Core (um) | Starting utilization | Run |
| --- | --- | --- | --- |
| `mtna_top` | 772.85 x 171.72 (4.50:1) | 64.3% of the area outside the partitions | `top_s24e`; outline unchanged since `top_routing` |
| `mtna_port` | 60.05 x 162.00 | 67.8% | `partition_s21a`; outline unchanged since `strip_outline` |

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
constrained nothing. The RTL changed for each of them. The current layouts,
`partition_s21a` and `top_s24e` (`runs/closure_round11.rst`), are of the RTL
of commit `6fdbbd2`. The changes of the scheduler, repackers, reassembly,
the egress buffer and the egress reader's quota release were reviewed as the
plan was (`doc/design_review.rst`, items CR-16 to CR-38).

| Defect | Change |
| --- | --- |
| 88-octet frames at line rate on every port were cut for credit | the scheduler ranks ports by the slot that a fetched line serves, a packet's first line moves once its second is issued, and no line is fetched from the bank of the next line write |
| an idle block inside a packet on a lane at line rate, where other ports opened packets while its line waited | a line that opens a packet ranks one slot spacing (7 places) later than its deadline, and at equal rank a line that continues a packet goes first |
| one port at 88 octets among ports that open 64-octet packets together ran out of credit, or put idle blocks inside its packets | each repacker holds three lines, so a packet's last line is fetched while two lines still go out and the nomination loop runs behind them |
| stored frames of 61 to 63 lines were closed in error | reassembly stores 63 lines and closes a longer frame in its 63rd |
| the frame after a stored frame of 62 or 63 lines was lost when its start came in the stored frame's last lane word or the next | a start is taken by the lines held, and a packet that meets a full quota with lines written is held until a line is released |
| DROPPED_BLOCKS left out the blocks after a quota close in the close's own lane word | they are counted |
| early closes on a slow port were sent only at some start positions | every short packet of a slow port takes a free line write and is handed to the reader |
| a packet closed in the lane word of its second line was freed | it is queued with its lines and sent ending in an error block |
| the frame after a 63-line stored frame was lost when a table switch brought the port's next slot word within 6 cycles, at any free-line count and with several ports at a full quota | every line is freed and goes back to its port's quota at its read, a freed row goes straight to the allocation prefetch, the reader ranks a port at its full quota first and among those the one handed over last, and a close without a burst waits while such a port can read a line of its bank |
| a frame ended by the next start counted in RX_ABORTS | it counts in RX_FCS_ERRORS |
| an error character in a start word passed as data | a start word that is not the preamble starts an errored frame |
| data blocks carried the sync header 2'b01, sent in the reverse of IEEE 802.3 Clause 49's order | data blocks carry 2'b10 and control blocks 2'b01, bit 0 first |
| the 400 ps bound from the reset pins to the partitions was outranked by the 833 ps bound | the bound names the reset ports as well (constraints only) |

The tests for these are the bench runs `line_rate` and `closes` and the sync
header check of the lane monitor, each seen to fail on the RTL before the
change: the opened-together and port 7 cases of `line_rate`, and the frames
after stored frames and the DROPPED_BLOCKS reads of `closes`, on the RTL of
commit `c15bf68`, the first 24 table-switch cases at the end of `closes` on
the RTL of commit `12bde6e`, and its ten cases with seven other ports at 63
lines on the RTL of commit `72d95bd`. Weaknesses that the reviews found stay
open (CR-29 among them, listed in the integration notes), and so do the idle
words that the client transmit can leave between frames that follow each
other directly on a lane, which the bench's `egress_gap` run shows and fails
on. The layouts were made anew, not by ECO, so no ECO script or patch is left
to keep.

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
  lengths and ends, routing layers. A starting utilization off its target
  passes only while `signoff/pending` lists it, and a row that names no miss
  fails.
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
