# Stuttgart-MTNA

Stuttgart-MTNA is a 200G packet-to-MTN adaptation block for a metro transport
edge chip. It terminates eight 25G Ethernet clients, each in one copy of the
hardened port partition `mtna_port`, and carries their frames in 5 Gb/s slots
of two 100G MTN lanes and back. The top level `mtna_top` holds the eight
partitions, the ingress and egress buffers, the slot scheduler, the lane
transmitters and receivers with marker deskew, reassembly and an APB4 slave,
with 36 SRAM macros. It is built on ASAP7 with a 1.2 GHz core clock.

![Placed top level](runs/mtna_top.png)

The block is **not signed off**. Both levels are placed; the partition is also
routed and streamed to GDS, and the top's clock tree and routing are the next
stage of work. The table below gives the targets of the
specification against what the project has measured so far.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 833 ps | placed WNS +40.8 ps (partition), +26.0 ps (top), slow corner, ideal clocks | `strip_outline` |
| Routed partition setup | no negative slack | -117 ps after fill (bus-stop paths from `port_index`) | `partition_routing` |
| Partition core_clk tree | 200 ps within 15 ps, skew 50 ps | 185 to 197 ps, skew 11.5 ps | `partition_routing` |
| Partition cells | about 35,000 | 35,412 synthesized at `CLIENTS` = 6 | `strip_outline` |
| Top own cells | about 35,000 (ceiling 70,000) | 65,999 synthesized | `strip_outline` |
| Outline | 4.5:1 strip | 770.7 x 171.2 um core (4.50:1) | `strip_outline` |
| Starting utilization | 68% partition, 62% top | 67.7%, 62.1% | `strip_outline` |
| Channels | at most 12 um | 2.16 um | `strip_outline` |
| Scan chains | at most 2,000 flops | 1,406 (partition), 1,360 (top) | `strip_outline` |
| SLVT share | at most 28% | 4.5% (partition), 13.8% (top) | `strip_outline` |
| Ingress throughput | 200 Gb/s | 200.01 Gb/s | bench `workload` |
| Egress throughput | 200 Gb/s | 199.86 Gb/s (missed) | bench `workload` |
| Lane skew aligned | 60 ns | 60.0 ns, 0 blocks lost | bench `deskew` |
| Coverage | 90% lines and branches | top 98.1% / 95.4%, partition 97.5% / 92.9% | sign-off coverage |
| Gray bus spread, IR drop, top clock trees | see specification | not measured yet | |

Run records are under `runs/`; `runs/runs.rst` holds the table of runs.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's checks of the design description and the
testbench at both levels, synthesis, scan insertion, floorplan, power grid and
placement of the partition and the top, the sign-off command's early checks on
both placed levels, and the project's own floorplan, scan and SLVT checks, and
ends with a line `N passed, N failed`.

Other targets:

| Command | Result |
| --- | --- |
| `make LEVEL=mtna_port all` | the partition through placement and its abstract views |
| `make LEVEL=mtna_top all` | the partition first, then the top through placement |
| `make LEVEL=mtna_top THREADS=8 place` | one stage; a stage is redone only when its inputs' content changes |

`build/` holds every result; it may be a link to a cache folder. The machine
needs the sign-off command `signoff`, which is the project's sign-off (only
SIGNOFF PASS counts as signed off), the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, OpenROAD, Verilator and Python 3. The synthesis, layout,
simulation and equivalence tools and the steps each one runs are listed in
`tools/README.rst`.

## Contents

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `port/` the partition, `top/` the top |
| `macros/` | simulation models of the kit's SRAMs and register files |
| `tb/`, `model/` | top-level testbench and its reference model |
| `tests/unit/` | unit benches of the RTL units |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | one Tcl script per stage, and level settings |
| `tools/` | tool layer: make include, synthesis script, tool notes |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks and the layout picture |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table, run records and layout pictures |

## Own checks

Where the sign-off command does not measure a target, a short script of the
project stands in. Each was seen to fail on a bad input kept in
`tests/cases/`.

- `scripts/check_floorplan.py`: starting utilization, aspect, channels,
  macro positions, orientation and keep-outs, pin sides and layers, scan chain
  lengths and ends, routing layers.
- `scripts/count_slvt.py`: the SLVT share of cells.

## Status

- RTL and testbench: every unit of the plan at full size; the eleven bench runs
  pass at both levels. RTL freeze is not declared.
- `CLIENTS` is 6, the value nearest to 35,000 partition cells (36,475 at the
  first synthesis against 44,516 at 16). The top's own logic stays near 66,000
  cells, above the plan's 35,000, because its line-wide stores hold 264-bit words.
- The mutant check cannot run yet: on the RTL as the mutant tool reads it, the
  workload run fails with no mutant applied (`signoff/pending`).
- Egress throughput is 0.14 Gb/s short of its goal, from transmit idle spells
  caused by the egress reader's bank and arbitration stalls.
- The partition is routed and streamed to GDS but misses setup by 117 ps on the
  bus-stop paths; the top has no clock tree or routing yet.
- Every open item stands in `signoff/pending` with its figure.
