# Order-book rebuild engine

`obr_engine` rebuilds up to 32 order books (bid and ask sides of `DEPTH` = 32
price levels) from snapshot records that the host replays at the start of the
day or after a feed gap, while the book updater's live traffic for the other
books keeps flowing. Records arrive on a 512-bit stream, are sorted in four
`sort_lane` partitions (insertion sorters and a cyclic bitonic merge) and
written into a `level_bank` partition of 16 single-port SRAMs, which the
updater and the consumer also read. The block is built in ASAP7 for 1.0 GHz
at the slow corner as a top and two hardened partition masters.

The block is not signed off. The memories' setup and hold checks take
the 10% derate (55 ps each), and the top's ingress decoder claims a header
before a lane takes it, so that a steady updater stream cannot stop a
rebuild, with at most eight books busy and a 35-place hold buffer
(Interfaces, Sections 6 and 7). The lane, rebuilt on those constraints,
signs off (`SIGNOFF PASS`, sort_lane-16), and again on the current tree
and ECO stages with the same figures (sort_lane-18).

The latest top, obr_engine-31, on the grid of `92ecc14` (the bank's grid
halo back at 2 um), routes with 0 violations and passes routing, DRC, LVS,
every setup and hold item (+10.6 ps setup at SS, +1.3 ps hold at FF),
clock slew, VDD drop, port buffers, equivalence and mutants (`SIGNOFF
OPEN`, 25 passed). It is open on VSS drop over the bank's centre (3.07%
against 2.5%), port skew (51.2 ps at 2 of 974 port registers), two slew
misses in the east channel, the bank's own run and the record.

The bank routes clean and passes routing, DRC, LVS and IR drop, but not
setup: level_bank-26 misses by 80.6 ps on 86 crossbar endpoints and fails
clock slew at its four early registers, which now take a repeater each; in
level_bank-27 the global route stage read -31.8 ps, the routed bank -92.5
ps after the ECO. The routed bank's extraction reads 1.35 times the wire
capacitance that the flow's estimates give (the top's 1.20). Two trials
decoded the crossbar's grants at each of the 16 slices (level_bank-28 and
-29, proved equal to the central decode and passing the bank's bench):
with repair on the scaled estimate, or with the decode's own wires alone,
the bank's first global route overflowed (1,348 to 2,822 overflows), so
the trial RTL stays a patch in `runs/`. The bank now keeps the outline and
pins of the view that the top is laid out on, places its reset registers
at their pin, and leaves scan input setup to shift mode (`e74d0ab`); built
so (level_bank-30), its global route after repair left 108 overflows and
setup -67.6 ps, and it was not routed. Each miss stands in
`signoff/pending`.

Revision A1, the metal-only respin with updater aging at the bank arbiters
and a sticky stall flag, has not been implemented yet: the Makefile builds
revision A0 only, and no A1 patch, ECO script, sign-off configuration or
layer comparison exists.

<img src="runs/obr_engine-31.png" width="480" alt="obr_engine routed (obr_engine-31): the bank in the centre, two lanes on each side, the strips and channels between">
<img src="runs/sort_lane-16.png" width="240" alt="sort_lane routed: register file on the west edge, logic and straps over the core">

## Targets and measured results

The figures come from the runs named, whose records are in `runs/`, and
from the flow of the commits given. Timing after the clock tree is at SS
for setup and FF for hold, with 5% derates, 10% on the memories and 30 ps of
setup uncertainty; sign-off figures are `signoff`'s own.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Rebuild rate, workload run | at least 3.0 levels per cycle | 3.127 on the RTL with the claim (bench of the test command and of the sign-off runs; `make rebuild-rate` in CI gives the same) | test command at `3a53070` and in a CI trial at `b0a5fa7`; sort_lane-16, level_bank-23 | `d75d4e5` RTL, `8a8c17f` retiming |
| Bench runs, coverage | every run passes; 90% of lines and branches | 16 of 16 items (12 entries holding 14 runs, `upd_stream` and `race_fill` among them); 100% of lines and 100% of branches | `signoff run --only lock,design,bench,coverage,mutants` at `3a53070`, and the same figures (1,034 of 1,034 lines, 292 of 292 branches) in a CI trial at `b0a5fa7`; 16 of 16 again at `63c8c9e`, where the `lockstep` run also holds its rate above 2.75 levels per cycle (2.926) | `d75d4e5` RTL, `8a8c17f` retiming, bench `3a53070` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top draw 86.7% (26 of 30) and 95.0% (19 of 20) on the RTL with the claim, after the `upd_race` repeats that catch a lost in-flight record of slot 15; lane draw 96.7% and 100% (sort_lane-16); bank draw 90.0% and 95.0% (level_bank-23, on the bench before the repeats); every remaining survivor of the top's draw argued equivalent (Open items); the same draw and the same five survivors in a CI trial at `b0a5fa7` and in the test command at `63c8c9e` | test command at `3a53070` and at `b0a5fa7`, sort_lane-16, level_bank-23 | `d75d4e5` RTL, `8a8c17f` retiming, bench `3a53070` |
| `sort_lane` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable; rebuilt on the current route stage with the same verdict (sort_lane-13, figures in `runs/signoff.csv`) | sort_lane-10, sort_lane-13 | flow `fa7f5f7`, `1cba4e5` |
| `sort_lane` rebuilt from synthesis in an empty build folder | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable, with the memory check derate; setup +51.5 ps, hold +15.0 ps, IR 0.403%, 0 router violations, 20,499 cells; scan shift 8 of 8 chains; sort_lane-15b passed as well, with one spare reach of 30.1 um | sort_lane-16 (sort_lane-15) | flow `4409288`, constraints `c521a1b` |
| `sort_lane` setup and hold, func and shift, SS, TT and FF | 0 ps or more | setup +49.1 ps, hold +15.0 ps, 36 of 36 slack items | sort_lane-13 | `1cba4e5` |
| `sort_lane` DRC, LVS, routing, electrical | clean | pass, 0 router violations; the ECO repaired 151 slew misses with 44 cells | sort_lane-10 | |
| `sort_lane` static IR drop | at most 0.5% a rail | 0.321% VDD, 0.345% VSS | sort_lane-10 | `563d0c7` grid |
| `sort_lane` insertion delay and skew | 150 ps at SS | mean latency 209.8 ps, skew 33.2 ps, port skew 15.6 ps (sign-off figures) | sort_lane-10 | |
| `level_bank` tree stage | 0 ps | setup -26.7 ps, hold -43.2 ps, 33,183 cells (16 um north band; placement -7.8 ps against -59.6 ps with 10 um) | level_bank-13 | `fc76979` |
| `level_bank` global route | no overflow | 0 overflows in 30 passes without the M5 region adjustments, with M2 to M4 at 0.25/0.15/0.05 (run a) and at the common 0.30/0.20/0.15 (run b); repair on global-route parasitics runs through (no GRT-0228); after the final reroute setup -147.1 ps / hold -0.8 ps (a), -89.9 ps / -39.1 ps (b), 34,557 cells | level_bank-14 | `c07386f` |
| `level_bank` first routed database | 0 violations; 0 ps | detailed route capped at 10 passes on run b's global route: 3,046 router violations; extracted func setup -137.7 ps, hold -46.7 ps, shift hold -34.0 ps; GDS and views of three corners written, ECO skipped | level_bank-16 | flow of `c07386f`, route stage `513effa` |
| `level_bank` read returns spread along the north edge | no overflow | first global route 19 overflows, after repair 22, all vertical at the middle memory gap (92 to 94 um) in the centre spine; stage stopped | level_bank-15 | `2552fa1`, `0bdc555` |
| `level_bank` detailed route | 0 violations | run b 45,542 violations after pass 0, 1,126 after pass 16 and 4,940 after pass 17 (7 to 40 minutes a pass on 7 threads), not finished; the violations lie in the centre spine and the north band over the inner columns | level_bank-14 run b | `c07386f` with the common M2 to M4 room |
| `level_bank` insertion delay | 150 ps at SS | 233 to 328 ps (early view of level_bank-06) | level_bank-06 | |
| `obr_engine` tree stage | 0 ps | setup -14.2 ps, hold +7.5 ps, with the decoder's logic and the busy registers moved to the south strip (placement -2.2 ps, against -61.0 ps before) | obr_engine-12 run b (lane's routed views, bank's early views) | `7f0ecf5` |
| `obr_engine` global route | no overflow | 0 overflows; after repair setup +10.6 ps, hold +14.8 ps, 23,182 cells, 0 overflows (obr_engine-11: -40.7 ps) | obr_engine-12 run b | `7f0ecf5` |
| `obr_engine` on level_bank-15's early views | 0 violations; 0 ps | placement +38.9 ps; global route +10.0 / +13.1 ps, 0 overflows; detailed route 712 violations after pass 14, nearly all at x 240 to 280 um in the south strip (86 to 91% fill); capped at 12 passes, extracted func setup -101.0 ps, hold -44.0 ps with 794 left; a 70% fill cap on the moved cells read -71.9 ps at placement and was withdrawn | obr_engine-13 | `2552fa1` |
| `obr_engine` detailed route and final database | 0 violations; 0 ps | with the decoder's logic moved south: 7 router violations from the 32nd pass to the 43rd, stopped, no routed database (obr_engine-12 run b, `7f0ecf5`); before the move: 0 router violations, extracted func setup -161.3 ps, hold +5.3 ps, and the ECO left 3,065 router violations (obr_engine-11 run c, `a83ed50`) | obr_engine-12, obr_engine-11 | |
| SLVT share | at most 28% of cells | lane 7.5% (sort_lane-16); bank 13.9% after the threshold-only ECO (level_bank-23); top 3.1% after it (obr_engine-31, as obr_engine-30; 3.6% in obr_engine-27) | `make layout-figures` on each routed database | `7805550` for the ECO stage, `b0e18e0` |
| Spares | at least 2% of area, every point within 30 um | lane 3.15% / 20.1 um (sort_lane-16; 30.1 um on the coarser grid of sort_lane-15); bank 2.65% / 22.3 um (level_bank-23); top 3.13% / 15.3 um (obr_engine-31; 15.4 um in obr_engine-30), all routed | `make layout-figures` on each routed database | `9cc1fe5` lane grid |
| Utilization | 56% at the start | lane 60.7% routed (sort_lane-16); bank 55.9% planned, 60.7% placed, 68.5% routed (level_bank-23); top 15.2% of the die routed, its strips' starting figure held by `check_floorplan` (obr_engine-31) | `make layout-figures` | |
| Scan chains | at most 600 flops and one clock a chain | lane 8 x 407-417, bank 10 x 554-570 (stitch reports of sort_lane-10 and level_bank-07); top on the RTL with the claim 10 x 449-584 on `core_clk` (bits 0, 1 and 10 on the south edge, 2 to 8 on the north) and 1 x 55 on `reg_clk` | stitch reports of sort_lane-10, level_bank-07, obr_engine-22 | `b0a5fa7` (eleventh top chain) |
| Scan shift through every chain | a pattern in, the same out | lane 8 of 8 on its final netlist (sort_lane-18); bank 10 of 10 on its final netlist (level_bank-23); top 53 of 53 through every level's final netlist (obr_engine-31 with level_bank-27 and sort_lane-18; obr_engine-30 as well) | `make scan-shift` | |
| Total placed cells | about 125,000 | 4 x 20,499 + 35,389 + 27,588 = 144,973 | sort_lane-18, level_bank-26, obr_engine-31 | |
| `level_bank` sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed; failed: lvs (170 shorts), routing (3,049 markers), drc (136 markers on 51 of 252 windows), electrical (1,386 slew misses, 3 ports without a buffer), slack, ir, mutants (control 65%, since mended by the bench) | level_bank-16 | flow of `c07386f`, route stage `513effa` |
| `level_bank` setup and hold, sign-off | 0 ps or more | func setup -137.7 ps at SS (882 endpoints), hold -47.2 ps at FF (`cons_req_addr[7]`); shift setup +7,128 ps, hold -47.2 ps; the ECO stage's repair reached -55.5 / -8.0 ps but its incremental global route did not end (level_bank-17) | level_bank-16 | |
| `level_bank` static IR drop | at most 0.5% a rail | 1.03% VDD, 0.80% VSS, at the clock tree's buffers in the centre spine | level_bank-16 | |
| `obr_engine` sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 19 checks passed; failed: routing (1,012 router violations, 145 shorts), lvs (60 shorts), drc (south-strip spot; 349 M6 and 493 M7 grid shapes over 640 nm), slack, electrical (234 slew misses, 98 ports without a buffer), clocks (4 spare flops at 160 ps clock slew), ir, structure (193 unread inputs), crossings (94 unlisted, listed since in `1ec4e82`), levels | obr_engine-14 | `67f842f` |
| `obr_engine` setup and hold, sign-off | 0 ps or more | func setup -125.3 ps at SS (40 endpoints), hold +2.5 ps; shift setup +534.4 ps, hold +8.2 ps | obr_engine-14 | `67f842f` |
| `obr_engine` detailed route on routed partition views | 0 violations | 127 violations after pass 16, 228 after pass 24, 1,012 after pass 26 (capped), all at 240 to 280 um by 0 to 20 um in the south strip | obr_engine-14 | `67f842f` |
| Static IR drop at the top | 2.5% a rail | 2.61% VDD, 7.68% VSS, peaking over the bank at (177.3, 108.0) um, with the feed points of `signoff/obr_engine.power.toml` | obr_engine-14 | |
| `obr_engine` on the new grid and column trees | 0 violations; 0 ps | 553 router violations at the south-east spot after 16 passes; func setup -64.6 ps, hold -7.1 ps; sign-off: no grid width marker, LVS 29 shorts, IR 2.82% VDD / 6.25% VSS, clock slew 171.8 ps at 41 pins, structure and crossings pass | obr_engine-15 | `6ffc9d1` |
| `level_bank` with spread read returns, routed | 0 violations; 0 ps | 1,265 router violations after 8 passes (5,255 for level_bank-16), all in the centre spine at the memory gaps; sign-off: LVS 114 shorts, DRC 62 markers, IR 0.67% / 0.69%, setup -328.1 ps | level_bank-19 | route stage of `7992617` |
| `level_bank` wider centre spine (0.56 of the spine width, was 0.5) | no overflow | first global route 0 overflows after 11 extra passes (19 after 30 with the narrower spine, level_bank-15); after repair 0 overflows, setup -61.5 ps, hold -1.3 ps, 34,527 cells | level_bank-20 | `29028ac` |
| `level_bank` detailed route on the clean global route | 0 violations | 0 violations after 15 passes (32,134 after pass 0, 1,470 after pass 4, 12 after pass 13), 2 h 45 min on 7 threads; level_bank-19 had 1,265 left after 8 passes | level_bank-20 | `29028ac` |
| `level_bank` final database, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed, routing, DRC, LVS, IR drop (0.326% VDD, 0.344% VSS) and clocks among them (run b, with the pending rows brought up to date); open: setup -125.3 ps at SS (768 endpoints, lanes' skid queues to the slices' data registers), hold -5.8 ps at SS at scan_in[9], 1,425 slew misses at SS, record; ECO stage not run; final report shift +7,230 / +7.9 ps; scan shift 10 of 10 chains; SLVT 6.2%, spares 2.66% / 22.4 um, utilization 68.1% | level_bank-20 | `29028ac` (ECO=0) |
| `obr_engine` decoder held under the bank, taller south strip | 0 overflows; 0 ps | placement estimates of 113,980 and 59,406 overflows, and -77.9 ps with the taller strip alone, against 0 and -20.9 ps unchanged; withdrawn | obr_engine-17 | trials over `29028ac` |
| `obr_engine` on the bank's tree-stage views of level_bank-20 | 0 violations; 0 ps | tree -6.0 / +4.2 ps; global route +10.5 / +15.0 ps, 0 overflows, 23,474 cells; detailed route 251 violations after pass 13 of a 16-pass cap (15,427 after pass 0; obr_engine-15 had 553 after pass 15), stopped unfinished at the end of the session | obr_engine-18 | `29028ac` |
| `obr_engine` detailed route on the routed views of sort_lane-14 and level_bank-20 | 0 violations | 174 router violations after a cap of 20 passes (4 h 30 min on 8 threads); 283 of the 285 after pass 12 at the south-east spot (240 to 280 um by 0 to 20 um); placement to global route taken from obr_engine-18; final stage, GDS and sign-off not reached in the session | obr_engine-19 | route stage of `2f2454c` |
| Top grid: both rails of each channel's M5 pair stacked to M8 | every M5 stripe stacked | east channel VSS stripe 2 stacks at an offset of 0.300 um, 23 at 0.636 um (VSS over the die 513 to 534, VDD 532); floorplan only, IR not yet measured on it | obr_engine-19 (grid probe) | `d69d0ff` |
| `level_bank` ECO stage on the routed database | 0 violations; 0 ps | repair's own slack -100.7 to -20.5 ps, hold -11.5 to +8.9 ps, 316 + 198 buffers; the router rerouted the whole bank from 523,569 guides: 48,755 violations after pass 0, 416 after pass 15, unfinished | level_bank-21 | `b8d95ca` |
| Flat timing, every level's final netlist and SPEF | 0 ps or more | on obr_engine-27 after the hold pass with level_bank-24 and sort_lane-16: func slow setup -150.5 ps (176 endpoints, all inside the bank, as the bank alone), hold +23.5 ps; func fast hold -12.4 ps at 5 endpoints (`u_bank/done_slot[1]` to `u_busy.done_slot_q[1]`, met in the top's own timing); shift slow +515.3 / +17.1 ps, shift fast +686.7 / -12.4 ps (`make flat-timing`); before the hold pass func fast hold read -21.9 ps at `scan_in[2]` | obr_engine-27 | `b0e18e0` ECO stage |
| `obr_engine` final database, GDS and sign-off on the partitions' routed views | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed; failed: record (setup against obr_engine-15's); open: routing (168 violations by sign-off's count, 174 by the router's), LVS (16 shorts), DRC (16 markers in the 166 windows drawn), all at the south-east spot; slack (func setup -102.8 ps at SS on 83 endpoints, hold -20.4 ps at SS at `scan_in[51]` into the bank's `scan_in[9]`, -5.2 ps at FF on 6 endpoints), electrical (304 slew misses at SS, 85 ports without a buffer), clocks (clock slew 161.9 ps at TT at 36 pins), IR (2.82% VDD, 5.83% VSS), levels; ECO stage not run | obr_engine-19 | route stage of `2f2454c`, final stage of `b8d95ca` (ECO=0) |
| `level_bank` threshold-only ECO on the routed database, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed, routing, DRC, LVS, IR drop (0.345%) and clocks (latency 324.0 ps, skew 86.6 ps, port skew 42.2 ps, clock slew 44.6 ps) among them; 3,646 cells one or two flavours faster; open: setup -37.9 ps at SS on 47 endpoints (+43.4 ps TT, +75.8 ps FF; -125.3 ps before), hold -5.7 ps at SS at `scan_in[9]` and -0.3 ps at FF at one scan input, 1,305 slew misses at SS and one capacitance miss, record; scan shift 10 of 10 chains; SLVT 13.2%, spares 2.66% / 22.4 um, utilization 68.1% | level_bank-22 | `7805550` ECO stage on level_bank-20 |
| `obr_engine` threshold-only ECO on the routed top, sign-off | SIGNOFF PASS | 314 cells faster; setup met at SS, TT and FF (flow's figure +10.2 ps at SS, -102.8 ps before); sign-off (obr_engine-20b) SIGNOFF OPEN, 21 checks passed; setup +10.2 ps SS, +175.7 ps TT, +240.6 ps FF, shift +545.8 ps; open: routing (168), LVS (16 shorts), DRC (16 markers), slack (hold -20.5 ps at SS at `scan_in[51]` into the bank's `scan_in[9]`, -5.2 ps at FF on 6 endpoints), electrical (304 slew misses, 85 ports without a buffer), clocks (slew 161.9 ps at TT), IR (2.82% VDD, 5.84% VSS), levels (level_bank-22 is OPEN), record; power 160.9 mW; the first run, started before level_bank-22 ended, counted no bank power and is void | obr_engine-20 | `7805550` ECO stage on obr_engine-19 |
| Top grid of `d69d0ff` on the routed top (probe) | 2.5% a rail | VDD 2.82%, VSS 4.15%, both over the bank's centre (177.3, 108.0 um); the east channel's VSS peak (5.84% on the old grid, obr_engine-20b) is gone (obr_engine-19's routed database with its grid rebuilt, `signoff run --only ir`; signal wires not checked against the moved M5 stripes) | obr_engine-19 grid probe | `d69d0ff` grid |
| `level_bank` rebuilt with the memory check derate, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed, routing (0 violations after 20 passes, 1 h 25 min on 7 threads), DRC, LVS, IR drop (0.348%), clocks (latency 329.1 ps, skew 80.8 ps) and port buffers among them; open: setup -149.6 ps at SS on 79 crossbar endpoints (+7.5 ps TT, +39.9 ps FF; global route -124.0 ps against level_bank-20's -61.5 ps), hold -55.2 ps at FF at one SI pin, 1,255 slew misses and one capacitance miss at SS, record; 34,859 cells | level_bank-23 | flow of `9142985`, constraints `c521a1b` |
| `level_bank` hold at an SI pin that repair leaves (RSZ-0064) | 0 ps | delay cells in front of the pin at the global route stage: -48.8 to +10.2 ps with 7 cells, setup -82.3 ps, 0 overflows; not yet routed | level_bank-23 trial b2 | `4409288` |
| `level_bank` routed from the hold-pin global route, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed; hold met (+5.7 ps); open: setup -150.5 ps at SS on 194 crossbar endpoints (+7.6 ps TT, +38.5 ps FF), 1,095 slew misses and one capacitance miss at SS, record; 0 router violations after 17 passes (1 h 14 min on 6 threads); views not written | level_bank-24 | `4409288` global route stage |
| Detailed router on a routed database with guides on 28 nets only | the other wires kept | 19,601 of 19,601 other nets rewritten, 20 minutes on the lane: no incremental patch, so the bank and the top keep the threshold-only ECO | eco-route-probe | |
| `obr_engine` on the RTL with the claim | 0 ps; chains of at most 600 flops | synthesis 19,261 cells, 5,459 scan flops; placement -39.1 ps (TNS -56.3 ps) inside the decoder, -134.7 ps on the claim's first RTL; tree stage stopped at the stitch, 1,369 south-edge flops for 2 ports, about 5,518 core-clock flops for 9 chains | obr_engine-21 | `d75d4e5` RTL |
| `obr_engine` with eleven chains and port buffers, on the RTL with the lookup retiming | 0 overflows; chains of at most 600 flops | placement -13.0 ps; tree stage: 11 chains stitched (449 to 584 core-clock flops, 55 on `reg_clk`), 86 ports buffered ahead of flops and partitions, setup -34.3 ps; first global route 3,019 overflows at the bank's south-east corner, where the moved decoder cells had been packed to 88% of the strip | obr_engine-22 | `abd2861`, RTL `8a8c17f` |
| `obr_engine` decoder cells spread to 55% bins | 0 overflows | densest south bin 59% after placement (88% before); tree stage -15.8 ps; 2,190 overflows, most on edges inside the bank's outline at its south-east corner, where decoder and busy registers left in the strip under the bank met their logic in the pocket under lane 2 | obr_engine-23 | `481b31e` |
| `obr_engine` every decoder register moved to the pockets | 0 overflows | wire length 1,120,170 um (493,321 before) and 181,486 overflows; withdrawn | obr_engine-24 | `22185ee` |
| `obr_engine` northern decoder cells in the pockets under the lanes only | 0 overflows; 0 ps | placement -33.6 ps; tree +13.7 / -7.0 ps, 25,930 cells; first global route 0 overflows, 446,699 um; after repair setup +10.1 ps, hold margin met, 39 overflows above the bank's north-west corner (the stall's hold-buffer nets), stage stopped; the claim state and busy registers moved as well gave 19,450 (obr_engine-26, withdrawn) | obr_engine-25 | `1338331` |
| `level_bank` later clock at the memories' pin flops | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed; setup -133.0 ps at SS (147 endpoints); failed clocks (port skew 66.9 ps at a chain-end data register); hold -20.3 ps at FF on 78 data register inputs, 2,066 slew misses after a GRT-0228 fallback; withdrawn | level_bank-25 | `5567133` (branch `bank-skew`) |
| `obr_engine` global route after repair on the RTL with the claim | 0 overflows | 0 overflows after repair with M4 and M6 keeping 0.05 at the top (39 at 0.15, obr_engine-25); setup +10.7 ps, hold +15.0 ps, 26,559 cells | obr_engine-27 | `88dcbe9` |
| `obr_engine` detailed route on the RTL with the claim | 0 violations | 0 violations after 17 passes, 1 h 20 min on 8 threads (18,559 after pass 0) | obr_engine-27 | `88dcbe9` |
| `obr_engine` final database on the RTL with the claim, sign-off | SIGNOFF PASS | obr_engine-27b (after the ECO's hold pass) SIGNOFF FAIL only on the slack row left in the pending list, 24 checks passed; obr_engine-27 (before the hold pass): routing, LVS, DRC, port buffers, equivalence, crossings, gate simulation and mutants pass; setup +10.7 ps SS (met at TT and FF); open: IR (VDD 2.59%, VSS 4.95%), 476 slew misses at SS, clock slew 171.4 ps at TT at 36 pins, levels, record; after the hold pass (`b0e18e0`, six cells slower) every setup and hold item passes, hold +0.1 ps (obr_engine-27c, `--only slack`); power 161.7 mW; scan shift 53 of 53 chains | obr_engine-27, obr_engine-27c | `b0e18e0` |
| `obr_engine` on level_bank-26's views and GDS, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed, routing, LVS, DRC, port buffers, equivalence, crossings, gate simulation, mutants and every setup and hold item (+10.7 ps SS, +0.1 ps) among them; open: IR (VDD 2.59%, VSS 4.95%), 476 slew misses at SS, clock slew 171.4 ps at TT at 36 pins, levels (level_bank-26 fails on clock slew), record; power 161.7 mW, clock latency 436.1 ps, skew 118.2 ps, port skew 50.9 ps | obr_engine-28 | `b0e18e0` ECO and final stage |
| Clock report on obr_engine-27 (flat, level_bank-24, sort_lane-16) | 150 ps at SS, partitions balanced to the top | mean arrival at SS: top registers 436.1 ps, lanes 407.2 to 462.1 ps, bank 421.6 ps; skew over all 24,729 sinks 132.7 ps at SS, 115.8 ps at FF; top registers against the partitions' mean +6.5 ps; alone at SS the lane's insertion is 160.3 ps mean (over by 10.3 ps) and the bank's 316.0 ps (over by 166.0 ps) | obr_engine-27 | `make clock-report` |
| Top IR drop fed along each strap under a pad (probe) | 2.5% a rail | VDD 2.31%, VSS 4.42%, both at the east channel's column 3 trunk (against 2.59% and 4.95% fed at one point a strap) | obr_engine-27 IR probe | `signoff run --only ir` on a copy |
| `level_bank` with the lane queues' `head_valid` clocked one stage early, sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed, routing (0 violations after 31 passes, 1 h 29 min on 6 threads), DRC, LVS, IR drop and hold (+5.3 ps) among them; failed clocks (170.4 ps of clock slew at TT at the 4 moved registers); open: setup -80.6 ps at SS on 86 endpoints (-150.5 ps on 194 in level_bank-24; global route stage -113.9 ps against -82.3 ps), 1,535 slew misses and one capacitance miss at SS, record; same LEF as level_bank-24 | level_bank-26 | `ef8223a` |
| `sort_lane` on the current tree and ECO stages | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; setup +51.5 ps, hold +15.0 ps, 20,499 cells, IR 0.403%, clock slew 36.3 ps: sort_lane-16's figures; scan shift 8 of 8 chains; SLVT 7.5%, spares 3.15% / 20.1 um | sort_lane-18 | `bcefc82` tree stage |
| Spare flops hung on the nearest register leaf (withdrawn) | clock slew at most 60 ps at TT | lane 93.5 ps at 22 pins, 14 spare flops on one leaf (sort_lane-17); at the top's tree stage 33 spare flops and 21 registers on one leaf 278 um across (obr_engine-29, stopped in routing) | sort_lane-17, obr_engine-29 | `c1a2b5e` |
| `level_bank` with repeaters at the early registers, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passed, routing, DRC, LVS, IR drop (0.344%) and hold among them; tree stage -36.3 ps and global route stage -31.8 ps (level_bank-26: -72.0 and -113.9 ps), routed -125.5 ps and -92.5 ps after the ECO on 38 endpoints; clock slew 214.2 ps at 6 pins of leaves that took spare flops, port skew 53.4 ps at one reset register; 1,156 slew misses; not the bank of record | level_bank-27 | `c1a2b5e` tree stage, `dec8c30` ECO |
| Wire capacitance, extraction against the flow's placement estimate | (calibration) | bank 1.35 times over 843 sampled nets (1.46 on nets over 20 fF); top 1.20 over 618 | level_bank-27, obr_engine-27 | |
| `obr_engine` with M8 across the channels, slew headroom and far-register repeaters, sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed, every setup and hold item (+0.8 ps SS, +2.8 ps), LVS, clock slew (51.2 ps worst at TT) and VDD drop (1.70%) among them; failed: routing (one M6 short at the bank's east edge), DRC (42 V8.AUX.1 markers where the grid halo cut the bank's M8, mended in `92ecc14`, not yet routed); open: VSS drop 3.03% over the bank's centre, port skew 52.6 ps at 3 port registers, 2 slew misses (547 before the ECO in obr_engine-27), levels, record; global route 0 overflows, +10.0 / +15.0 ps; detailed route 58 min on 7 threads; power 161.7 mW, latency 436.8 ps, skew 127.9 ps; scan shift 53 of 53; SLVT 3.1%, spares 3.13% / 15.4 um, utilization 15.2% | obr_engine-30 | `60a0eb1` tree stage on `d16e01c` |
| Flat timing on obr_engine-31 with level_bank-27's and sort_lane-18's netlists | 0 ps or more | func slow setup -92.5 ps (27 endpoints inside the bank, the bank's own figure), hold +19.6 ps; func fast hold -15.2 ps at 19 endpoints, the busy tracker's done registers fed by `u_bank/done_slot`; shift slow +506.8 / +5.5 ps, shift fast +685.2 / -15.2 ps (`make flat-timing`; obr_engine-30 read -13.9 ps at 8) | obr_engine-31 | |
| `obr_engine` on the grid of `92ecc14` (bank grid halo back at 2 um), global route | 0 overflows | 0 overflows; after repair setup +10.5 ps, hold +15.1 ps, 27,588 cells; placement and tree as obr_engine-30; routed in the next row | obr_engine-31 | `92ecc14`, `62eee55` |
| `level_bank` global route stage with wire capacitance scaled by 1.35 (scratch copy, not committed) | 0 ps | tree stage -73.7 ps (-36.3 unscaled); after setup repair -162.3 ps on 497 endpoints (-31.8 unscaled, -125.5 once routed) | rc-calibration-probe | scratch copy of `9bb7060` |
| `obr_engine` on the grid of `92ecc14`, routed, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed (obr_engine-31b, once the routing and DRC rows, which failed only as stale pending rows in obr_engine-31, were gone); 0 router violations after detailed route (62 min on 7 threads); routing, DRC (166 windows), LVS, every setup and hold item (+10.6 ps SS, +1.3 ps FF; shift +481.0 ps), clock slew (51.9 ps), VDD drop, port buffers, equivalence, crossings, gate simulation and mutants pass; open: VSS drop 3.07% at the bank's centre, port skew 51.2 ps at 2 of 974 port registers, 2 slew misses in the east channel (0.853 and 0.569 ns), levels (level_bank-26), record; power 161.7 mW, 27,588 cells | obr_engine-31 | `92ecc14` grid, `62eee55` tree stage |
| `level_bank` crossbar grants decoded at each slice (trial RTL, `runs/level_bank-29.patch`) | 0 overflows; 0 ps | proofs pass (grants equal the central decode under the buffer's empty-flag invariant, which is proved too); bank bench 15 of 15, mutants 100% / 95%; first global route 2,656 overflows with repair on wire capacitance times 1.35 from placement (placement -29.0 ps), 1,348 with the scale from the tree stage (tree -58.6 ps), 2,822 with the lane takes decoded at the slices too and no scale before the global route (placement -59.3 ps, tree -115.2 ps); withdrawn | level_bank-28, level_bank-29 | trial, not merged |
| `level_bank` on the frozen outline, reset registers at their pin (merged RTL) | 0 overflows; 0 ps | placement -6.1 ps, 29,774 cells; tree stage -30.9 ps, hold +4.3 ps, no reset path among the five worst; first global route 22 overflows (carried, at most 25), setup repair -284.6 to -67.6 ps, hold +12.2 ps; route after repair 108 overflows, stage stopped, not routed | level_bank-30 | `e74d0ab` |
| Revision A1 setup and hold, both modes | 0 ps or more | open: A1 not implemented | none | |
| Revision A1 layers | only metal and via layers changed (empty layer XOR against A0) | open: A1 not implemented | none | |
| Revision A1 changes | every change built from spares | open: A1 not implemented | none | |
| Clock report, flat, every level's final netlist and SPEF | 150 ps at SS, partitions balanced to the top | mean arrival at SS: top registers 396.0 ps, lanes 368.4 to 420.5 ps, bank 421.5 ps; skew over all 24,308 sinks 177.8 ps at SS, 130.6 ps at FF; top registers against the partitions' mean -0.5 ps; alone at SS the lane's insertion is 159.7 ps mean (over by 9.7 ps) and the bank's 309.5 ps (over by 159.5 ps) (`make clock-report`) | obr_engine-20 with level_bank-22 and sort_lane-14 | |

`DEPTH` was set to 32 from the first synthesis of every level
(`runs/depth.rst`). The protocol model of the bank's ordering runs in 16
configurations (`make model`, about 26 minutes on 4 threads, outside CI),
with the skid queues' port register and five entries. The models check the
header rule of Bank Protocol Models, Section 6, rule 1 (a header waits on
every request of its slot transferred before it is taken), and on that rule
none finds an error. The RTL's claim rule (Specification, Section 2.1) has
not been model-checked.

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
A third change, merged at `d75d4e5`, answers two failing bench cases: a
steady updater stream to one slot held its header for ever, and the racing
requests of eight busy books filled the hold buffer. The decoder now claims
a header and sets its busy bit before a lane takes it, claims none while
eight slots are busy or hold late requests, and the hold buffer has 35
places (Interfaces, Sections 6 and 7; runs `upd_stream` and `race_fill`).
The top's synthesized netlist grew from 16,845 to 19,261 cells and from
5,054 to 5,459 scan flops. Two more top changes followed from the first
placements of that RTL: each record of the decoder looks up its slot's
claim bits once, and the stall reads the busy bit of its port flop's slot
from the decoder's copy of that flop (merged at `8a8c17f`; placement
-13.0 ps in obr_engine-22, -39.1 ps in obr_engine-21; 19,365 cells); and the top has an eleventh scan chain,
on `scan_in[10]` and `scan_out[10]` of the south edge, since its south
strip's 1,369 core-clock flops overfilled two chains (`b0a5fa7`). The
partitions' scan bits moved up by one (Interfaces, Section 12).

## Open items

- `obr_engine` (obr_engine-31): routing, DRC, LVS, setup, hold, clock
  slew and VDD drop pass. VSS drop 3.07% over the bank's centre: the
  nearest VSS bumps stand 23 and 30 um from that point (VDD's 16 um), and
  over the bank the top's M8 pairs run every 10.8 um where Specification,
  Section 7.3 plans them every 5 um. They cannot simply be doubled: an M8
  strap within about 1 um of the bank's M6 pairs makes pdngen drop the M6
  to M9 stacks there, and the 4.7 um gaps between those pairs hold one
  1.6 um strap with that clearance; the grid over the bank needs another
  layout (wider M9 over the bank, or M8 joined to the M6 straps) and a
  new top run. Port skew 51.2 ps at 2 of 974 port registers
  (`cons_req_addr[4]` 51 ps early). Two slew misses in the east channel,
  the same nets as in obr_engine-30 (`rec_ready[2]` and a 70 um net),
  which need new buffers and therefore routing. The final stage's shift
  hold figure (-4.8 ps with both corners loaded; sign-off +1.3 ps) and
  flat hold at the busy tracker's done registers (-15.2 ps) stand as below.
- Bench weaknesses: the case of `upd_race` that catches a lost in-flight
  record of slot 15 (a write held about 30 edges on its way to bank 14)
  rests on fixed waits, and catches that mutant at 3 of 7 wait lengths
  tried; `upd_stream`'s 24-edge bound hardly tests the wait for earlier
  requests, which only the order checks see; the dispatch-order cases
  still wait a fixed 40 cycles after marking words; the resume hold is
  judged only by the `lockstep` run's rate (2.926 levels per cycle, bar
  above 2.75), not by which lane is arbitrated in the first lane cycle
  after a dispatch.
- The bank's protocol models (Bank Protocol Models, Section 6) keep the
  header wait on every transferred request; they have not been run with
  the claim.
- `level_bank` (level_bank-26, the views the top reads): setup -80.6 ps
  at SS on 86 crossbar endpoints, and 170.4 ps of clock slew at the four
  early `head_valid` registers hung on the tree's second-level nets. The
  tree stage now gives each a repeater (level_bank-27: global route stage
  -31.8 ps against -113.9 ps), but the routed bank read -125.5 ps and
  -92.5 ps after the ECO: its extraction reads 1.35 times the wire
  capacitance of the flow's estimate (1.46 on nets over 20 fF), so repair
  before routing sees too little load, and the same shortfall leaves
  1,156 slew misses. Repair on the scaled estimate buffers the bank until
  its centre spine overflows (level_bank-28: 2,656 and 1,348 overflows).
  The crossbar's worst paths run from a lane head's bank bits, the
  dispatch register and the buffer's empty flag through the arbiter's lane
  takes and shadow decode, fanned out to all 16 slices, with the capture
  clock 60 to 70 ps early. Decoding the grants at each slice (proved equal,
  bench passing) brings about 78 register bits to every slice, and the
  first global route overflowed by 2,822 across the memory gaps
  (level_bank-29); the next trial is one decode per memory column, or a
  register stage at the slices. level_bank-27's clock slew misses (214.2
  ps at 6 pins) sit on leaves that took spare flops under a tree stage
  since withdrawn. The reset registers at their pin and the scan input
  exception (`e74d0ab`) answer level_bank-27's reset and `scan_in` misses
  (-46.5 and -7.3 ps). Built on them, level_bank-30's placement moved
  enough that its first global route kept 22 overflows and its route after
  repair 108, with setup -67.6 ps after repair: the bank's centre spine
  and memory gaps have no routing margin left, and the next build needs
  that room (spine shares, the north band, or fewer wires through the
  gaps) before the crossbar can change.
- `level_bank`: the rebuilt bank routes clean (level_bank-23), and after
  the threshold-only ECO setup misses by 149.6 ps on 79 crossbar endpoints
  at SS (level_bank-22 missed by 37.9 ps on 47): its global route stage
  ended at -124.0 ps where level_bank-20's ended at -61.5 ps, and the worst
  path ends in an OAI21x1 driving 31.5 fF with the capture clock 79 ps
  early. These misses, 1,255 slew misses and one capacitance miss need
  new cells and therefore routing. The hold of one SI pin (-55.2 ps at FF)
  is mended at the global route stage from `4409288` (trial b2, +10.2 ps),
  which the routed bank does not have; routed from that stage, the bank
  meets hold (level_bank-24, +5.7 ps) and keeps setup at -150.5 ps on 194
  endpoints. The worst launches sit on late leaves of the tree's register
  subtree and drive the arbitration and data selects of all 16 slices; a
  later clock at the memory pin flops (level_bank-25) was withdrawn. The
  record check compares against level_bank-16 until a run signs off.
- The ECO stage's full patch (repair with new cells) reroutes the whole
  level from its guides: on the bank 48,755 violations after pass 0 and
  416 after pass 15 in almost six hours (level_bank-21). With guides on
  28 changed nets only, the router still rewrote every other net of the
  lane (eco-route-probe). So the bank and the top take the threshold-only
  patch (`eco_settings.tcl`), which keeps every wire.
- The ECO stage's hold pass of slower flavours keeps the worst setup
  slack at the margin by taking back any swap that lowers it (one swap
  read -1,122.8 ps on the routed top, as the withdrawn hold pass of
  obr_engine-20 read -5,201 ps); why such a swap breaks the setup figure
  was not traced.
- Flat timing (obr_engine-31 with level_bank-27's and sort_lane-18's
  netlists): setup -92.5 ps inside the bank, and hold -15.2 ps at FF at 19
  of the busy tracker's done registers fed by the bank's `done_slot`
  outputs (-13.9 ps at 8 on obr_engine-30); the top's own timing, through
  the bank's view, meets them.
- The partitions' insertion delays exceed the specification's 150 ps: the
  lane's 160.3 ps mean alone at SS, the bank's 316.0 ps (`make
  clock-report` on obr_engine-27). The skew over all sinks is 132.7 ps
  at SS.
- The full patch on the routed top stopped twice on pins without an
  access point (DRT-1231) and then routed every signal net afresh,
  leaving 3,065 router violations (obr_engine-11); the router also
  rewires clock root nets, so that patch is not fit for a metal-only
  respin. The threshold-only patch changes no metal.
- Each scan input takes a port buffer at stitching from `e063572`; the
  rebuilt lane and bank have it, and the bank's port buffer check passes
  (level_bank-23).
- `make signoff` from a clean checkout has not been run to its end: the
  bank's detailed route takes 1 h 15 min to 2 h 45 min on 6 or 7 threads
  and the top's 1 h 20 min on 8 (obr_engine-27), which with the rest is
  close to a session's length.
- Mutant survivors at `3a53070` (`signoff run --only
  lock,design,bench,coverage,mutants`, 26 of 30 and 19 of 20 in the top's
  draw; one more survivor would miss the bar): each is argued equivalent under legal
  stimulus, none proved by the tool. The conversion buffer's reset term (in the lane's draw too) adds one
  write of a lost level's word that every later read overwrites first. The
  consumer's return-gate enable differs only after a core reset shorter than
  the four cycles of interface Section 10 (seen with a one-cycle pulse in a
  scratch simulation). Bit 1 of the updater's beyond-`DEPTH` check cannot
  move a 6-bit level across 32, and bit 2 of the contention buffer's
  three-entry count is always zero. A lane buffer's read enable held high
  only adds reads whose words are overwritten before any launch uses them.
- Bank draw survivors after the directed arbitration cases (`08318f7`),
  argued equivalent, none proved: the updater-first term of the arbiter is
  tied low in revision A0 and only the A1 change opens it; a bank's chip
  enable held high adds reads of an idle bank that no port samples; and
  bit 4 of the contention buffer's free mask matters only with five entries
  buffered at the start of a lane cycle, which the dispatch rule excludes.
- In revision A0 the updater has the lowest bank priority and one request in
  arbitration at a time, so its throughput is low under full rebuild load.
- The specification gives the k-th losing lane the k-th free entry of the
  contention buffer, while the RTL gives lane k the k-th free entry whether
  or not the lower lanes lose. The two cannot be told apart at the ports,
  and the wording should follow the RTL.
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
