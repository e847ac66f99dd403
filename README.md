# Stuttgart-MTNA

Stuttgart-MTNA is a 200G packet-to-MTN adaptation block for a metro transport
edge chip. It terminates eight 25G Ethernet clients, each in one copy of the
hardened port partition `mtna_port`, and carries their frames in 5 Gb/s slots
of two 100G MTN lanes and back. The top level `mtna_top` holds the eight
partitions, the ingress and egress buffers, the slot scheduler, the lane
transmitters and receivers with marker deskew, reassembly and an APB4 slave,
with 36 SRAM macros. It is built on ASAP7 with a 1.2 GHz core clock.

![Routed top level, run top_s25b](runs/mtna_top.png)

**Release 1.0** is made from runs `partition_release` and `top_release`, which
one `make signoff` built from a clean checkout of commit `79e9456`
(`runs/make_signoff.rst`, `doc/release.rst`). The block is **not signed
off**.

Since the release the top's layout was reworked in closure rounds
(`runs/closure_round2.rst` to `runs/closure_round12.rst`), and simulation
against the interface found the defects listed under *RTL freeze*, which the
RTL was changed for. The twelfth round keeps frames that follow each other
directly on a lane within the 12-octet gap at the client transmit: reassembly
queues a five-slot port's packet in the lane word after its start, and the
transmit buffer starts such a frame on a first line that has been in for four
words. The sign-off `workload` run now opens with the specification's
throughput measurement. Both levels were laid out again. The current layouts
are runs `partition_s25a` and `top_s25b`, of the RTL of commit `a5ae254` and
the scripts of commit `366ecea`. The sign-off command and the own checks ran
on them from the working tree, not from a clean checkout, and no `make
signoff` from a clean checkout has run since the release.

The partition's whole sign-off run on `partition_s25a` ends in SIGNOFF PASS
with 27 checks passed (setup +16.2 ps, hold +6.0 ps, mutants 28 of 30 and 15
of 20, coverage 98.0% and 93.7%, IR 0.22%). The top's whole run on `top_s25b`,
the SDC audits included, ends in SIGNOFF PASS with 29 checks passed (setup
+24.6 ps, hold +9.6 ps, mutants 26 of 30 and 80% of control, coverage 98.7%
and 97.5%, IR 1.34% on VDD and 1.25% on VSS); its level check read the
partition's passing run. The own checks pass on `top_s25b` except the clock-tree check, which
finds 60.3 ps of skew on `mtn1_rx_clk` against 60 ps and stands in
`signoff/pending`. The top's starting utilization (64.3% against 62%) stands
there too. The block is **not signed off**, since that check fails and no
`make signoff` from a clean checkout has given these results.

## Targets and results

Figures are from runs `partition_s25a` and `top_s25b`, with the sign-off
command and the own checks run on them from the working tree of commit
`366ecea`, and from the bench of commit `bfd4afb`. Both levels' sign-off runs end in SIGNOFF PASS.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 833 ps, slow corner with OCV, hold at both corners | setup +16.2 ps, hold +6.0 ps in every mode and corner | sign-off, `partition_s25a` |
| Core clock, top | as above | setup +24.6 ps (slow), hold +9.6 ps (fast) in every mode; the flow's final check reads +13.9 ps and +10.1 ps | sign-off, `top_s25b` |
| Port budgets | 40% client, 50% lane, 5 ns APB | met at both levels (in the sign-off slack) | sign-off, both |
| Clock-path slew | 60 ps at every tree pin (specification) | 58.0 ps worst, at the clock pin of an ingress data macro at the slow corner, in both modes; partition 44.0 ps | `make clock_slew`, `top_s25b` |
| core_clk insertion and skew | 650 ps, 120 ps across levels | 466.2 to 621.2 ps, skew 76.7 ps | `make clock_tree`, `top_s25b` |
| Other clocks | 380 ps, 60 ps at the top; 650 ps, 120 ps into the partitions | **`mtn1_rx_clk` skew 60.3 ps** (265.8 to 372.2 ps), in `signoff/pending`; `tx_clk` 374.0 to 510.8 ps with 73.7 ps across levels; the rest met | `make clock_tree`, `top_s25b` |
| Gray bus spread and delay | 150 ps, 700 ps at both corners | 38 of 38 buses pass; worst spread 99.1 ps (`u_mtn0_rx.wr_gray`), worst delay 545.2 ps (`u_mtn1_rx.wr_gray`) | `make crossing_report`, `top_s25b` |
| Flat timing across levels | every path of both modes at both corners | passes; functional setup +13.9 ps and hold +9.1 ps, shift hold +7.8 ps (fast) and +16.1 ps (slow) | `make flat_timing`, `top_s25b` |
| Reset wire to the partitions | 400 ps | within the bound (in the sign-off slack); the figure was not read on this layout | sign-off, `top_s25b` |
| IR drop | 0.5% partition, 1.5% top | partition 0.22%; top 1.34% VDD and 1.25% VSS | sign-off, `partition_s25a`, `top_s25b` |
| Electrical | Liberty and SDC limits, a buffer at every port | met at both levels | sign-off |
| Routing and DRC | no fault | partition: sign-off's routing and DRC checks pass; top: 0 router violations in the flow, sign-off's routing and DRC checks pass | sign-off |
| Mutants | 85% of 30, 70% of 20 | partition 93% and 75%; top 87% (26 of 30) and 80% | sign-off |
| Coverage | 90% lines and branches | partition 98.0% and 93.7%; top 98.7% and 97.5% | sign-off |
| Partition cells | about 35,000 | 35,820 synthesized at `CLIENTS` = 6 | sign-off |
| Top own cells | about 35,000 planned; the limits' 70,000 may be exceeded by half in synthesis | 74,522 synthesized | synthesis, `top_s25b` |
| SLVT share | at most 28% | 6.4% of 43,293 cells (partition), 14.9% of 125,972 (top) | own check |
| Die outline | 9,728 um2 partition, 132,714 um2 top (locked) | 9,727.8 and 132,713.5 um2 | sign-off |
| Starting utilization | 68% partitions, 62% top | 67.9% and **64.3%** (placed 71.3% in the partition); the top's miss stands in `signoff/pending` | floorplan check |
| Channels | at most 12 um | 2.16 um | floorplan check |
| Scan chains | at most 2,000 flops | 1,407 (partition), 1,520 (top); all 8 chains of the partition and all 80 of the top shifted through | `make scan_shift`, `partition_s25a`, `top_s25b` |
| Ingress throughput | 200 Gb/s | 200.01 Gb/s | bench `workload` |
| Egress throughput | 200 Gb/s | 200.000 Gb/s by the specification's method in the sign-off `workload` run and in all 68 runs of `egress_gap` (64 to 1,518 and 64 to 160 octets, length steps; 12 to 100 us), with no lapse between frames that follow directly on a lane; 200.01 Gb/s on the fixed list | bench `workload`, `egress_gap` |
| Lane skew aligned | 60 ns | 60.0 ns, 0 blocks lost | bench `deskew` |
| Timing models | within the tolerance of each arc (timing models note) | every arc at all three corners, 9,563 a corner (top) and 5,719 (partition) | `make compare_models`, `top_s25b`, `partition_s25a` |
| Power | none | partition 23.6 mW on the workload; the top's check passes | sign-off |

Clock insertion and skew at the slow corner, both levels timed flat
(`make clock_tree` on run `top_s25b`, and `scripts/test_clock_tree.tcl` for
`test_clk` on run `top_s21c`; the integration notes give the release's
typical and fast corners):

| Clock | Sinks | Insertion (ps) | Skew (ps) | Limit (insertion, skew) |
| --- | --- | --- | --- | --- |
| `core_clk` | 92,670 | 466 to 621 | 77 | 650, 120 |
| `tx_clk` | 1,620 | 374 to 511 | 74 | 650, 120 |
| `port<p>_rx_clk` | 2,442 each | 195 to 252 | 19 | 650, 120 |
| `mtn0_rx_clk` | 283 | 177 to 218 | 8 | 380, 60 |
| `mtn1_rx_clk` | 283 | 266 to 372 | **60.3** | 380, 60 |
| `apb_clk` | 95 | 216 to 253 | 1 | 380, 60 |
| `test_clk` (shift, `top_s21c`) | 114,439 | 370 to 641 | 199 | none |

Run records are under `runs/`: `runs/runs.rst` holds the table of runs,
`runs/closure.rst` and `runs/closure_round2.rst` to `runs/closure_round12.rst`
the causes and fixes of the twelve closure rounds, and
`runs/signoff.csv` the figures of the recorded sign-off runs.

## Die outline

| Level | Core (um) | Starting utilization | Run |
| --- | --- | --- | --- |
| `mtna_top` | 772.85 x 171.72 (4.50:1) | 64.3% of the area outside the partitions | `top_s25b`; outline unchanged since `top_routing` |
| `mtna_port` | 60.05 x 162.00 | 67.9% | `partition_s25a`; outline unchanged since `strip_outline` |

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
`partition_s25a` and `top_s25b` (`runs/closure_round12.rst`), are of the RTL
of commit `a5ae254`. The changes of the scheduler, repackers, reassembly,
the egress buffer, the egress reader's quota release and the transmit buffer
were reviewed as the plan was (`doc/design_review.rst`, items CR-16 to CR-42).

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
| the client transmit left 5 to 10 idle words between frames that followed each other directly on a lane (egress 199.963 Gb/s by the specification's method) | a five-slot port's packet is queued in the lane word after its start, and the transmit buffer starts a following frame on a first line that has been in for four words, waiting up to two idle words for it |
| a frame ended by the next start counted in RX_ABORTS | it counts in RX_FCS_ERRORS |
| an error character in a start word passed as data | a start word that is not the preamble starts an errored frame |
| data blocks carried the sync header 2'b01, sent in the reverse of IEEE 802.3 Clause 49's order | data blocks carry 2'b10 and control blocks 2'b01, bit 0 first |
| the 400 ps bound from the reset pins to the partitions was outranked by the 833 ps bound | the bound names the reset ports as well (constraints only) |

The tests for these are the bench runs `line_rate` and `closes` and the sync
header check of the lane monitor, each seen to fail on the RTL before the
change: the opened-together and port 7 cases of `line_rate`, and the frames
after stored frames and the DROPPED_BLOCKS reads of `closes`, on the RTL of
commit `c15bf68`, the first 24 table-switch cases at the end of `closes` on
the RTL of commit `12bde6e`, its ten cases with seven other ports at 63
lines on the RTL of commit `72d95bd`, and the opening measurement of
`workload` on the RTL of commit `d4e77eb` (199.963 Gb/s). Weaknesses that the
reviews found stay open (CR-29 and CR-41 among them, listed in the
integration notes). The layouts were made anew, not by ECO, so no ECO script
or patch is left to keep.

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
