.. ============================================================================
.. obr_engine-27.rst
.. Top on the RTL with the claim: clean global route and detailed route
.. ============================================================================

=====================================================================
obr_engine-27: global route clean after repair
=====================================================================

1 Run
=====

obr_engine-25's folder (``build/top25``: placement of ``1338331`` with
``FLOW_THREADS=6``, sort_lane-16's and level_bank-24's views) was taken on
from the tree stage with ``make gds LEVEL=obr_engine FLOW_ROOT=build/top25
BUILD_PARTITIONS=0 FLOW_THREADS=8 ECO=1`` on the flow of ``88dcbe9``. Two
changes restart it there:

- ``e9ad3dc``: the tree stage's buffer at an output port left the port's
  name on the inner net, and the written netlist then tied 42 scan outputs
  to their buffers' inputs (``assign scan_out[11] = scan_out[11]``). Sign-off's
  activity bench would not build on obr_engine-25's tree-stage netlist.
- ``88dcbe9``: M4 and M6 keep 0.05 of their tracks for the detailed router
  at the top (was 0.15). The top's M4 to M7 carry no cell pins, and the
  strip over the bank, 13 um tall, carries every east-west net of the
  north. Its west end at x = 120.5 um, under the M5 stripe pair and the
  M8 strap vias, was one track short in a few cells after repair.

2 Results
=========

.. code-block:: text

   tree stage    setup +13.7 ps, hold -7.0 ps, 25,930 cells (as obr_engine-25)
   global route  first route 0 overflows, 439,883 um
   repair        583 buffers in 96 nets, 11 resized, 46 hold buffers
   reroute       incremental 0, then 0 overflows
   groute_report setup +10.7 ps, hold +15.0 ps (margin met), 26,559 cells,
                 route_overflow 0

=====================  ===============  ===============
Figure                 obr_engine-25    obr_engine-27
=====================  ===============  ===============
Overflow after repair  39               0
Setup, global route    +10.1 ps         +10.7 ps
Hold, global route     margin met       +15.0 ps
Cells                  26,574           26,559
=====================  ===============  ===============

3 Detailed route, ECO and final stage
=====================================

The detailed route ran from this database on 8 threads and ended clean
after 17 passes in 1 h 20 min (obr_engine-19 stopped at its cap of 20
passes with 174 violations at the south-east spot, in 4 h 30 min).

.. code-block:: text

   violations after each pass
   18,559 5,887 5,264 1,228 716 522 335 291 259 241 140 106 66 59 59 59 0

   ECO (threshold flavours only, 88dcbe9's stage)
   setup_before         -108.5 ps (TNS -6495.9)
   setup_after          +10.7 ps (TNS 0.0), 711 cells faster (SL 363, L 348)
   hold_after           -13.3 ps (TNS -14.7), 476 slew misses

The first sign-off run (``signoff run signoff/obr_engine.toml -D
top_flow=build/top25 -D bank_flow=build/b2 -j 5 --out
build/signoff/obr_engine-27``, with level_bank-24's and sort_lane-16's
files) found hold short at three late-clocked busy registers of the column
3 trunk: ``scan_in[2]`` to ``u_busy.done_slot_q[11]/SI`` (-13.3 ps at FF,
-7.2 ps at TT, both modes) and two outputs of the bank (-0.8 and -0.5 ps
at FF). The tree and global route stages had met the 15 ps hold margin
there; the routed wires took it. ``b7d350f`` and ``b0e18e0`` add a hold
pass to the threshold-only patch, and the ECO, final and GDS stages ran
again (``make gds ... -o build/top25/obr_engine/4_cts.odb``, since the
tree stage's script had changed only for the bank's early launch):

.. code-block:: text

   hold pass 1: 7 cells on short paths, 6 swapped, hold 0.0 ps, setup 10.7 ps
   final_report  func setup +10.7 ps, func hold 0.0 ps, shift setup +515.1 ps,
                 shift hold -8.0 ps (scan_in[2] to u_busy.done_slot_q[11]/SI),
                 0 router violations, 717 cells swapped (SL 363, L 348, R 6)

Aimed at the 15 ps margin, the same pass swapped 226 cells and left the
worst endpoint at +0.1 ps; one of its swaps read -1,122.8 ps of setup,
which the stage now takes back. The shift-mode miss cannot be mended by
flavours: both cells on the port's path are RVT already.

4 Sign-off (obr_engine-27, before the hold pass)
================================================

.. code-block:: text

   SIGNOFF FAIL obr_engine: 21 passed; failed: routing, drc, lvs (each
     "nothing fails under the pending row: remove the row"); open: ir,
     slack, clocks, electrical, levels, record
   fail hold/func/FF: -0.013259 ns, scan_in[2] to u_busy.done_slot_q[11]$_DFF_P_/SI
   fail slew/func/SS: 476 pins over; worst _18581_/Y 0.5775 ns (at most 0.32)
   fail slew/func/TT (clocks): 171.38 ps (at most 60), u_stall.u_inflight.entry_slot_q[10]/CLK
   fail drop/VDD: 2.5893 %, 18.1 mV at u_bank (178.623, 109.209)
   fail drop/VSS: 4.9481 %, 34.6 mV at clock_spine_column3_44522 (242.838, 85.86)
   fail level_bank, sort_lane: their runs are older than the current sources

Routing, LVS and DRC pass for the first time on a routed top, with the
south-east spot of obr_engine-19 gone. Setup is met at SS, TT and FF
(+10.7 ps at SS). Power 161.7 mW, clock latency 436.1 ps, skew 118.2 ps,
port skew 50.9 ps, wire 397,644 um, 26,559 cells.

The clock slew miss is one leaf of the north trunk's register tree:
``clkbuf_leaf_45_clock_trunk_north_net_regs`` at (109.2, 206.0 um) drives
14 sinks from x = 10 to 250 um. The slew misses are long nets that the
threshold-only patch cannot buffer.

5 Project checks
================

On this database with level_bank-24 and sort_lane-16 (before the hold
pass): ``make scan-shift`` passes 53 of 53 chains; ``make layout-figures``
reads SLVT 3.6%, spares 3.20% of area with the farthest row point 15.3 um
from one, utilization 14.9% of the die; ``make flat-timing`` reads func
slow setup -150.5 ps (176 endpoints, all inside the bank, as the bank
alone), func fast hold -21.9 ps at ``scan_in[2]`` into
``u_busy.done_slot_q[11]`` (the top's own view: -13.3 ps) at 5 endpoints,
shift fast hold -25.2 ps.

6 IR drop probes
================

``signoff run --only ir`` on copies of this routed database
(``build/irprobe_v3``): with each M9 strap under a pad fed at five points
along the 16 um that it runs under the footprint, in place of one point at
the bump's height, VDD drops 2.31% (at ``clkbuf_0_clock_trunk_column3_net``,
244.4, 119.6 um) and VSS 4.42% (at ``clock_spine_column3_44522``). The
bank's centre is then below the limit, and the east channel's column 3
trunk, whose spine buffers sit beside the one M5 pair that reaches M8
there, sets both peaks. Probes on the tree-stage database could not run
(sign-off's extraction needs a routed database).

7 Sign-off after the hold pass (obr_engine-27b, obr_engine-27c)
================================================================

``signoff run signoff/obr_engine.toml -D top_flow=build/top25 -D
bank_flow=build/b2 -j 5 --out build/signoff/obr_engine-27b`` on the
database of the hold pass, with the routing, LVS and DRC rows taken out
of the pending list (``d7daa58``):

.. code-block:: text

   SIGNOFF FAIL obr_engine (not signed off): 24 passed; failed: slack;
     open: ir, clocks, electrical, levels, record
   fail pending/*: nothing fails under the pending row obr_engine:slack: remove the row
   fail drop/VDD: 2.5893 % (at most 2.5), 18.1 mV at u_bank (178.623, 109.209)
   fail drop/VSS: 4.948 % (at most 2.5), 34.6 mV at clock_spine_column3_44522 (242.838, 85.86)
   fail slew/func/TT (clocks): 171.38 ps (at most 60), 36 of 5573 pins over
   fail slew/func/SS: 476 pins over
   pass level sort_lane (sort_lane-16b, judged again on the current sources: SIGNOFF PASS)
   fail level_bank: build/signoff/level_bank-24/report.json says OPEN, but changed since: ...

Every setup and hold item passed: setup +10.7 ps at SS, hold +0.1 ps. The
final stage's own report read shift hold -8.0 ps at ``scan_in[2]``,
which sign-off's timing of the same database does not. With the slack row
removed, ``--only slack`` (obr_engine-27c) reads ``PASS slack 30 of 30``.
Power 161.7 mW, clock latency 436.1 ps, skew 118.2 ps, port skew 50.9 ps.
