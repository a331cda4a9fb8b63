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
(`SIGNOFF PASS`, sort_lane-10, rebuilt as sort_lane-11 with the split route
stages). With the bank's east pins now facing lanes 2 and 3, the top's
global route ends with no overflow (obr_engine-09, on early partition
views). The bank's global route is again a few tracks short in its north
band (level_bank-12), and the router's incremental update stopped the
repair at both the bank and the top (GRT-0228). The bank's and the top's
detailed routes, final databases, GDS and sign-off runs are still open.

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
| `sort_lane` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable; a clean rebuild of the committed flow, again with the split route stages (sort_lane-11, same figures) | sort_lane-10, sort_lane-11 | flow `fa7f5f7`, `620bf1d` |
| `sort_lane` setup and hold, func and shift, SS, TT and FF | 0 ps or more | setup +47.8 ps, hold +15.0 ps, 36 of 36 slack items | sort_lane-10 | |
| `sort_lane` DRC, LVS, routing, electrical | clean | pass, 0 router violations; the ECO repaired 151 slew misses with 44 cells | sort_lane-10 | |
| `sort_lane` static IR drop | at most 0.5% a rail | 0.321% VDD, 0.345% VSS | sort_lane-10 | `563d0c7` grid |
| `sort_lane` insertion delay and skew | 150 ps at SS | mean latency 209.8 ps, skew 33.2 ps, port skew 15.6 ps (sign-off figures) | sort_lane-10 | |
| `level_bank` tree stage | 0 ps | setup -7.2 ps, hold -30.1 ps, 33,327 cells (east pins facing lanes 2 and 3) | level_bank-12 | `620bf1d` |
| `level_bank` global route | no overflow | 137 overflows in 30 passes (35 minutes), nearly all horizontal in the north band; 93 with M4 at 0.05 (run b); level_bank-11 (pins of before) had 0, and its repair stopped with GRT-0228 | level_bank-12 | `620bf1d` |
| `level_bank` insertion delay | 150 ps at SS | 233 to 328 ps (early view of level_bank-06) | level_bank-06 | |
| `obr_engine` tree stage | 0 ps | setup -11.2 ps, hold +11.0 ps, 21,931 cells; trunks 441 ps north, 449 ps south | obr_engine-09 (partitions' early views) | `620bf1d` |
| `obr_engine` global route | no overflow | 0 overflows after 31 passes (636 in obr_engine-08, before the bank's east pins were swapped); setup -210.2 ps, hold +9.6 ps before repair; design repair added 591 buffers (-160.1 ps), then setup repair stopped with GRT-0228 | obr_engine-09 | `620bf1d` |
| SLVT share | at most 28% of cells | lane 7.5% routed, bank 5.9% and top 5.1% after the tree | `make layout-figures` on sort_lane-10; level_bank-11, obr_engine-08 | |
| Spares | at least 2% of area, every point within 30 um | lane 2.97% / 30.0 um routed; bank 2.63% / 22.0 um and top 3.30% / 14.5 um placed (level_bank-05, obr_engine-04); top 4.41% / 13.5 um placed (obr_engine-06) | `make layout-figures` on sort_lane-10 | |
| Utilization | 56% at the start | lane 60.7% routed (`make layout-figures`); bank 61.2% placed | sort_lane-10, level_bank-11 | |
| Scan chains | at most 600 flops and one clock a chain | lane 8 x 407-417, bank 10 x 554-570, top 9 x 540-586 (7 with north-edge ports) and 1 x 55 on `reg_clk` | stitch reports of sort_lane-10, level_bank-07, obr_engine-08 | |
| Scan shift through every chain | a pattern in, the same out | lane 8 of 8 on its final netlist (`make scan-shift`, sort_lane-10); bank 10 of 10 on its clock-tree netlist; top 52 of 52 on netlists stitched from earlier placed databases | sort_lane-08, level_bank-06; `scripts/scan_shift.py` | |
| Total placed cells | about 125,000 | 4 x 20,506 + 33,272 + 21,953 = 137,249 (lane routed, bank and top after the tree) | sort_lane-10, level_bank-11, obr_engine-08 | |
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
56% utilization of its strips is 345.76 x 217.08 um, 75,058 um2 (run
obr_engine-05). One change followed, at commit `172f9b1`: the decoder opens
a lane-word clock gate on a chosen word rather than on its go decision,
which obr_engine-05 showed 275 ps short of the gate's setup after repair.

## Open items

- `level_bank`: with its east pins swapped to face lanes 2 and 3
  (level_bank-12), the global route left 137 overflows in 30 passes,
  nearly all horizontal, one or two tracks over where the centre spine
  meets the north band; M4, with no cell pins and 39% used, now keeps only
  0.05 (run b: 93 overflows, most at the same neck, so the next change is to the placement there). In level_bank-11 the incremental route after repair
  stopped with GRT-0228, a usage wrap in the router; the route stages are
  now split (`5_1_groute`, `5_route`), and where the router's incremental
  update fails, repair goes on on placement parasitics and the route stage
  routes the repaired placement from scratch. That path has not yet run to
  a routed bank. The worst paths after repair were the slices' write data
  (-73.7 ps, level_bank-11). About 730 of the hold cells mend the skew
  between the skid queues' port registers and their gated entries, and
  about 1,500 the memories' 50 ps input hold (level_bank-08).
- `obr_engine`: on early partition views and the swapped bank pins, the
  global route ends with no overflow after 31 passes (obr_engine-09); the
  partition clock chains stay in the channels beside their pins. Setup on
  global-route parasitics is -210.2 ps before repair, and the repair's
  incremental routing stopped with GRT-0228 in its first setup pass,
  after design repair had added 591 buffers (-160.1 ps). A run with repair
  continuing on placement parasitics had not finished at this pass.
  Detailed routing, GDS, sign-off and IR against the bump feed points
  follow, and the top's grid still differs from the specification's
  strap plan (obr_engine-01).
- The top still runs on the bank's early views (from its tree stage). Its
  timing views must be rewritten from the routed bank.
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
