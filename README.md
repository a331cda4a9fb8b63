# Order-book rebuild engine

`obr_engine` rebuilds up to 32 order books (bid and ask sides of `DEPTH` = 32
price levels) from snapshot records that the host replays at the start of the
day or after a feed gap, while the book updater's live traffic for the other
books keeps flowing. Records arrive on a 512-bit stream, are sorted in four
`sort_lane` partitions (insertion sorters and a cyclic bitonic merge) and
written into a `level_bank` partition of 16 single-port SRAMs, which the
updater and the consumer also read. The block is built in ASAP7 for 1.0 GHz
at the slow corner as a top and two hardened partition masters.

The block is not signed off. In this first full pass the lane master is
routed, repaired by the scripted ECO stage, streamed and signed off
(`SIGNOFF PASS`, sort_lane-10, rebuilt as sort_lane-11 and sort_lane-12).
With a 16 um north band the bank's global route ends with no overflow
(level_bank-13), but its router cannot update the global route during
repair (GRT-0228), and the repaired bank is far from timing on global-route
parasitics (-328.4 ps) and did not route clean in detailed routing. The
top, with a wider south strip under the taller bank, routes with no
overflow and no router violations on early bank views (obr_engine-11). The
bank's GDS and the bank's and top's sign-off runs are still open.

<img src="runs/sort_lane-10.png" width="360" alt="sort_lane routed: register file on the west edge, logic and straps over the core">

## Targets and measured results

The figures come from the runs named, whose records are in `runs/`, and
from the flow of the commits given. Timing after the clock tree is at SS
for setup and FF for hold, with 5% derates, 10% on the memories and 30 ps of
setup uncertainty; sign-off figures are `signoff`'s own.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Rebuild rate, workload run | at least 3.0 levels per cycle | 3.127 | sort_lane-10 (bench of the sign-off run); `scripts/rebuild_rate` gives the same | `172f9b1` RTL |
| Bench runs, coverage | every run passes; 90% of lines and branches | lane 15 of 15 items, top 16 of 16; 100% and 100% | sort_lane-10; CI test command at `72fc7ba` | `172f9b1` RTL |
| Mutants caught | 85% of 30, 70% of 20 in control logic | lane draw 96.7% and 100% (sort_lane-10); top draw 86.7% and 95.0% (CI test command at `72fc7ba`, 531 s); every survivor argued equivalent (Open items) | sort_lane-10; `signoff run --only lock,design,bench,coverage,mutants` | `172f9b1` RTL, bench `72fc7ba` |
| `sort_lane` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable; clean rebuilds of the committed flow with the split route stages give the same figures (sort_lane-11; sort_lane-12 on a new machine) | sort_lane-10, sort_lane-11, sort_lane-12 | flow `fa7f5f7`, `620bf1d`, `7a6447d` |
| `sort_lane` setup and hold, func and shift, SS, TT and FF | 0 ps or more | setup +47.8 ps, hold +15.0 ps, 36 of 36 slack items | sort_lane-10 | |
| `sort_lane` DRC, LVS, routing, electrical | clean | pass, 0 router violations; the ECO repaired 151 slew misses with 44 cells | sort_lane-10 | |
| `sort_lane` static IR drop | at most 0.5% a rail | 0.321% VDD, 0.345% VSS | sort_lane-10 | `563d0c7` grid |
| `sort_lane` insertion delay and skew | 150 ps at SS | mean latency 209.8 ps, skew 33.2 ps, port skew 15.6 ps (sign-off figures) | sort_lane-10 | |
| `level_bank` tree stage | 0 ps | setup -26.7 ps, hold -43.2 ps, 33,183 cells (16 um north band; placement -7.8 ps against -59.6 ps with 10 um) | level_bank-13 | `fc76979` |
| `level_bank` global route | no overflow | 0 overflows in 30 passes with the 16 um north band (93 with 10 um, level_bank-12); every update of the global route during repair stopped with GRT-0228, so the bank repairs on placement parasitics (-4.8 ps, +6.8 ps) and the route stage routes it again: 0 overflows, setup -328.4 ps and hold -56.6 ps on that route's parasitics | level_bank-13 | `1741b47` |
| `level_bank` detailed route | 0 violations | stopped in its tenth iteration after 100 minutes at 5,052 violations (shorts and end-of-line spacing on M2 to M4), falling 5 to 7% an iteration | level_bank-13 run c | `1741b47` |
| `level_bank` insertion delay | 150 ps at SS | 233 to 328 ps (early view of level_bank-06) | level_bank-06 | |
| `obr_engine` tree stage | 0 ps | setup -16.8 ps, hold -1.3 ps, 22,204 cells, with the south strip at 8.1 um; trunks 446 ps north, 454 ps south | obr_engine-11 run c (lane's routed views, bank's early views) | `a83ed50` |
| `obr_engine` global route | no overflow | 0 overflows in 51 s (195 with a 7 um south strip under the 200 um bank); repair outside the router's incremental mode from -55.2 ps to -40.7 ps on 17 endpoints, hold +15.0 ps, 22,839 cells; 0 overflows after repair | obr_engine-11 run c | `a83ed50` |
| `obr_engine` detailed route and final database | 0 violations; 0 ps | 0 router violations (26 min 40 s on 6 threads); extracted, func setup -161.3 ps (decoder beat register to the lanes' record-valid registers), hold +5.3 ps; the ECO left 3,065 router violations and -203.9 ps, so the final database is built without it | obr_engine-11 run c | `a83ed50` |
| SLVT share | at most 28% of cells | lane 7.5% routed, bank 5.6% repaired, top 4.9% routed | `make layout-figures` on sort_lane-10 and obr_engine-11; level_bank-13 | |
| Spares | at least 2% of area, every point within 30 um | lane 2.97% / 30.0 um routed; top 3.66% / 15.0 um routed (obr_engine-11); bank 2.63% / 22.0 um placed (level_bank-05) | `make layout-figures` on sort_lane-10 and obr_engine-11 | |
| Utilization | 56% at the start | lane 60.7% routed (`make layout-figures`); bank 55.9% planned, 60.4% placed | sort_lane-10, level_bank-13 | |
| Scan chains | at most 600 flops and one clock a chain | lane 8 x 407-417, bank 10 x 554-570, top 9 x 540-586 (7 with north-edge ports) and 1 x 55 on `reg_clk` | stitch reports of sort_lane-10, level_bank-07, obr_engine-08 | |
| Scan shift through every chain | a pattern in, the same out | lane 8 of 8 on its final netlist (`make scan-shift`, sort_lane-10); bank 10 of 10 on its clock-tree netlist; top 52 of 52 on netlists stitched from earlier placed databases | sort_lane-08, level_bank-06; `scripts/scan_shift.py` | |
| Total placed cells | about 125,000 | 4 x 20,506 + 33,358 + 22,839 = 138,221 (lane routed, bank repaired, top routed) | sort_lane-12, level_bank-13, obr_engine-11 | |
| Setup and hold, `level_bank` and `obr_engine` sign-off | clean | not run | | |
| Static IR drop at the top | 2.5% a rail | not run; feed points under the bump pads are in `signoff/obr_engine.power.toml` (`make bump-sources`) | | |

`DEPTH` was set to 32 from the first synthesis of every level
(`runs/depth.rst`). The protocol model of the bank's ordering runs in 16
configurations (`make model`, about 26 minutes on 4 threads, outside CI),
with the skid queues' port register and five entries; with the design's
rules none finds an error (`doc/protocol_model.rst`).

## RTL freeze

The RTL is frozen at commit `09e7d8c` with the changes that the first clock
trees called for (runs/clock-tree-trials.rst): the lane's intake and the
bank's skid queues register their port words, and the bank keeps one reset
register for each slice and unit. A later RTL change needs a reason from a
report, a review or a failing test. The top's outline at the specification's
56% utilization of its strips is 354.62 x 222.75 um, 78,992 um2 (run
obr_engine-11), since the bank's north band grew to 16 um for its global
route (level_bank-13); it was 345.76 x 217.08 um, 75,058 um2, in run
obr_engine-05. One change followed, at commit `172f9b1`: the decoder opens
a lane-word clock gate on a chosen word rather than on its go decision,
which obr_engine-05 showed 275 ps short of the gate's setup after repair.

## Open items

- `level_bank`: with the 16 um north band the global route clears
  (level_bank-13), but the router's update of the global route fails in
  repair, inside its incremental mode and outside it (GRT-0228, a usage
  count wrapped below zero), so the bank repairs on placement parasitics.
  Those see -4.8 ps where the global route's parasitics then give
  -328.4 ps: the slices' write-data select nets span a column's height and
  cross a memory pair. Detailed routing of that database was converging
  slowly (see level_bank-13) and was stopped. The next steps are a repair
  that sees routed lengths and less crowding in the narrow west and east
  spines. The region adjustments of M5 over the memories, which only the
  bank uses, are the likely cause of the router's wrapped count: without
  them, in a scratch probe, the global route cleared in a third of the
  time and repair on its parasitics ran through, from -418.1 ps to
  -7.0 ps of setup (level_bank-13).
  GDS, views and sign-off of the bank follow.
- `obr_engine`: on the lane's routed views and the bank's early views the
  top routes with no overflow and no router violations (obr_engine-11).
  Its GDS and sign-off wait for the bank's GDS and final views, and IR
  against the bump feed points follows. The worst paths run from the
  decoder's beat register to the lanes' record-valid registers, whose
  launch clock arrives about 130 ps after the capture clock on the south
  trunk (a leaf buffer of 120.6 ps ahead of the decoder's cloned clock
  gates). The top's grid still differs from the specification's strap
  plan (obr_engine-01).
- The top still runs on the bank's early views (from its tree stage). Its
  timing views must be rewritten from the routed bank.
- The ECO stage on the routed top stopped twice on pins without an access
  point (DRT-1231) and then routed every signal net afresh, leaving 3,065
  router violations and a worse setup (obr_engine-11); the router also
  rewires clock root nets, so the stage is not yet fit for a metal-only
  respin.
- The flow's shift-mode SDC of the top sets the input delay of
  `scan_in[9]`, which feeds the `reg_clk` chain, against `core_clk`, so
  the flow's own shift report reads that crossing 1.7 ns short
  (obr_engine-11).
- The partitions' insertion delays (lane 210 ps mean by sign-off in
  sort_lane-10, bank about 280 ps) exceed the specification's 150 ps.
- Flat timing (`make flat-timing`) and the clock report have run only on
  placed stand-in netlists, since only the lane has a final netlist.
- Mutant survivors at `72fc7ba` (`signoff run --only
  lock,design,bench,coverage,mutants`, 26 of 30 and 19 of 20 in the top's
  draw): each is argued equivalent under legal stimulus, none proved by the
  tool. The conversion buffer's reset term (in the lane's draw too) adds one
  write of a lost level's word that every later read overwrites first. The
  consumer's return-gate enable differs only after a core reset shorter than
  the four cycles of interface Section 10 (seen with a one-cycle pulse in a
  scratch simulation). Bit 1 of the updater's beyond-`DEPTH` check cannot
  move a 6-bit level across 32, and bit 2 of the contention buffer's
  three-entry count is always zero. A lane buffer's read enable held high
  only adds reads whose words are overwritten before any launch uses them.
- In revision A0 the updater has the lowest bank priority and one request in
  arbitration at a time, so its throughput is low under full rebuild load.
- The protocol model never fills a skid queue's fifth entry at its size,
  so it does not show that five entries and a reserve of four are needed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `obr_pkg.sv` holds `DEPTH` and the address map |
| `sim/` | Simulation models of the SRAM macros and of the clock-gate and tie cells |
| `tb/` | Self-checking top-level testbench and its reference model |
| `formal/` | Murphi models of the level bank's ordering protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `scripts/` | Project checks: floorplan, scan shift, flat timing and clocks, four-state reset, layout figures, rebuild rate; the top's bump feed points |
| `signoff/` | Sign-off configurations and copies of the locked limits |
| `doc/` | Specification, interfaces, protocol model, design review, integration notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), jq and rumur (Debian
package, for `make model`), with the ASAP7 kit in `$PDK_ROOT` and
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` signs a
level off; the project's own scripts cover only what it does not measure.

## Use

```
make synth|floorplan|gplace|place|cts|groute|route|eco|final|gds|abstract LEVEL=sort_lane|level_bank|obr_engine
make final ECO=0           # final stage straight from the routed database
make handoff LEVEL=...     # GDS, LEF, Liberty, netlist, SPEF and SDC of one level
make signoff               # every level to GDS, sign-off of each, and the project checks
make scan-shift|layout-figures LEVEL=...
make flat-timing clock-report reset-xcheck rebuild-rate
make bump-sources          # the top's IR feed points from its floorplan
make ci-flow      # sort_lane through global placement, with the flow's checks
make ci-early     # signoff --early on every level
make model        # Murphi models
```

Test command:

```
signoff run signoff/obr_engine.toml --only lock,design,bench,coverage,mutants
```
