.. ============================================================================
.. obr_engine-30.rst
.. Top with M8 across the channels, slew headroom and far-register repeaters
.. ============================================================================

=====================================================================
obr_engine-30: the top on the channel grid and the current tree stage
=====================================================================

1 Run
=====

obr_engine-29's floorplan and placement (``build/top29``, flow of
``d16e01c``: the partitions' grid halo of 0.5 um, feed points along each
strap under a pad, 40% slew and 25% capacitance headroom in the repair
before routing) were taken on from the tree stage of ``60a0eb1`` with
``make gds LEVEL=obr_engine FLOW_ROOT=build/top29 FLOW_THREADS=7
BUILD_PARTITIONS=0``. The partition folders hold copies of level_bank-26's
and sort_lane-16's views and GDS (sort_lane-18 has the same figures). The
ECO stage is that of ``bcefc82`` (the port skip of ``dec8c30`` does not
touch the top's paths). Sign-off: ``signoff run signoff/obr_engine.toml -D
top_flow=build/top29 -D bank_flow=build/top29 -D lane_flow=build/top29 -j
7 --out build/signoff/obr_engine-30`` (31 minutes). ``make scan-shift``
and ``make flat-timing`` ran with ``FLOW_ROOT=build/chk30``, which joins
this top to the final netlists and SPEF of level_bank-27 (the same chains
and LEF as level_bank-26, whose netlist is no longer on disk) and
sort_lane-18.

2 Results
=========

.. code-block:: text

   tree stage    setup -30.0 ps (TNS -334.8), hold -3.5 ps, 25,938 cells;
                 6 registers moved to a nearer leaf (three from x = 248 um off
                 the leaf at x = 109 um), 6 repeaters for 16 far registers
   global route  0 overflows; repair found 679 slew misses and put 1,596
                 buffers in 346 nets; setup +10.0 ps, hold +15.0 ps, 27,619 cells
   detailed route 58 min on 7 threads; 1 violation left after its passes
   ECO           setup -92.6 to +0.8 ps, hold -5.2 to +2.8 ps, 394 cells
                 swapped; 2 slew misses (547 before the ECO in obr_engine-27)

   PASS  slack        30 of 30 items (setup +0.8 ps SS, hold +2.8 ps)
   PASS  lvs, equiv, crossings, gatesim, mutants, bench, coverage, power
   OPEN  clocks       clock slew passes (51.2 ps worst at TT, 171.4 ps in
                      obr_engine-27); port skew 52.6 ps at SS against 50 ps
                      at 3 of 974 port registers (cons_req_addr[4])
   OPEN  ir           VDD 1.70% passes; VSS 3.03% at the bank's centre
                      (178.6, 108.8 um); the east channel's 4.95% is gone
   OPEN  electrical   2 slew misses at SS: wire7241/A 1.065 ns (rec_ready[2],
                      44.5 fF of wire over a 21 um span), port_buffer_74/A
                      0.324 ns
   FAIL  routing      rules/Short/M6: rec_data[308] 0.185 um inside the bank's
                      blockage at (237.2, 74.9 um)
   FAIL  drc          V8.AUX.1: 42 'V8 must be inside M8 and M9' at x = 237.27 um,
                      the bank's east edge (166 of 828 windows drawn)
   SIGNOFF FAIL obr_engine (not signed off): 23 passed; failed: routing,
     drc; open: ir, clocks, electrical, levels, record

   scan_shift: PASS, 53 chains of obr_engine
   SLVT 3.1 %, spares 3.13 % / 15.4 um, utilization 15.2 % of the die
   flat timing  func slow setup -92.5 ps (26 endpoints, inside the bank,
                level_bank-27's own figure); func fast hold -13.9 ps at 8
                u_busy.done_slot_q endpoints from u_bank/done_slot;
                shift slow +511.1 / +3.2 ps, shift fast +688.6 / -13.9 ps

Power 161.7 mW, clock latency 436.8 ps, skew 127.9 ps, wire 400,446 um,
27,619 cells.

3 Reading
=========

- Clock slew: the far-register step cleared the long leaf of the north
  strip. The three port registers over the port skew bar sit 52 ps early.
- IR drop: M8 across the channels removed the east channel's VSS peak.
  The worst point is now VSS over the bank's centre, where each rail has
  an M8 strap every 21.6 um and the nearest VSS bumps are 22 to 29 um
  away.
- DRC: with the grid halo at 0.5 um, the bank grid's M8 straps end at the
  bank's east edge (237.307 um, 238.88 um with a 2 um halo), and the M8 to
  M9 vias over the M9 strap that crosses that edge stand partly past their
  ends. The grid needs the bank's M8 to keep its halo while the channels
  keep theirs.
- Routing: the route stage's passes left one M6 stub of a record net
  inside the bank's blockage at the east channel's edge. An ECO that took
  that net's wires off and ran the router on the whole top (9 passes, 20
  minutes, in a scratch copy) left the same stub at y = 71.7 um, and was
  stopped; the ECO stage does not carry it.
- Slew: the headroom took the routed misses from 547 to 2. One of them is
  a lane output routed with 44.5 fF of wire for a 21 um span, a detour in
  the east channel.
- Flat hold at the busy tracker's done registers (-13.9 ps) stands as in
  obr_engine-27 (-12.4 ps); the top's own timing through the bank's view
  meets it.
