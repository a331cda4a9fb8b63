.. ============================================================================
.. level_bank-16.rst
.. First routed bank database, detailed route capped at ten passes
.. ============================================================================

=====================================================
level_bank-16: first routed bank database (capped)
=====================================================

1 Run
=====

The global route of level_bank-14 run b (``build/bankv2``, no overflow)
went through a detailed route capped at ten passes, then the final stage
without the ECO, GDS and the views of three corners, one session each:
``ROUTE_PASSES=10 make gds abstract ECO=0 LEVEL=level_bank
FLOW_ROOT=build/bankv2 FLOW_THREADS=8``. The worktree held the flow of
``c07386f`` with run b's route settings (committed as ``678cf20``) and the
route stage of ``513effa``, whose only change is the cap. The cap was set
so that a database, a GDS and views would exist within the session, not
because the router had converged.

2 Results
=========

The router's counts per pass repeat run b's exactly up to its tenth pass:

.. code-block:: text

   pass    0       1       2       3       4      5      6      7      8      9      10
           45,542  25,376  26,898  12,984  8,734  6,873  6,035  5,255  4,780  4,251  3,046

The final stage's report, on extracted parasitics of a layout that still
holds 3,046 router violations:

.. code-block:: text

   func_setup           -137.7 ps (TNS -37506.0)
   func_hold            -46.7 ps (TNS -123.0)
   shift_setup          7119.2 ps (TNS 0.0)
   shift_hold           -34.0 ps (TNS -34.0)
   router_violations    3046
   cells                34557    cell_area  5325.5 um2    slvt_share  7.2 %

Setup reads 47.8 ps worse than after run b's final global reroute (-89.9
ps), on the same crossbar paths, and hold 7.6 ps worse.

3 Sign-off run
==============

``signoff run signoff/level_bank.toml -D flow=build/bankv2 -j 3 --record``
on this database took 22 minutes and ended ``SIGNOFF FAIL``: 20 checks
passed (among them equivalence, the bench on RTL and netlist, coverage,
power, constraints, clocks and gate simulation), 7 failed:

.. code-block:: text

   FAIL  lvs          fail shorts: 170 shorts: VDD to VSS to _00484_ to _00626_, ...
   FAIL  electrical   fail slew/func/SS: 1386 pins over; worst _29806_/A1 0.7615 ns (at most 0.32)
                      port_buffers: 3 ports meet logic with no buffer or pad between:
                      cons_req_addr[0], cons_req_addr[1], cons_req_addr[7]
   FAIL  slack        fail setup/func/SS: -0.13768 ns ... 882 of 13036 endpoints miss
                      fail hold/func/FF: -0.047216 ns, cons_req_addr[7] to cons_row[3]$_DFF_P_/D
   FAIL  routing      3 of 30 items passed (671 shorts, 3,049 router markers)
   FAIL  ir           fail drop/VDD: 1.0317 % (at most 0.5), 7.22 mV at clkbuf_4_3_0_core_clk (51.246, 47.25)
                      fail drop/VSS: 0.80471 % (at most 0.5), 5.63 mV
   FAIL  drc          136 markers in 9 rules on 51 of 252 windows
   FAIL  mutants      fail control: 65 % (at least 70), 13 of 20 caught

The routing, LVS, DRC and most of the slew misses come from the 3,046
violations that the capped route left. Three findings are new:

- The mutant draw of the bank's control logic loses 7 of 20 in the
  arbiter's contention and shadow terms and in the updater's first-word
  flag. The bench needs directed contention tests between the updater and
  the lanes (the all draw, 26 of 30, passes).
- Three consumer address bits enter the bank-select XNOR with no buffer.
  The placement stage now buffers every input port that meets logic
  (``a7541ac``).
- The static IR drop peaks in the centre spine at 40 to 60 um and 140 to
  160 um of height, where the clock tree's large buffers stand, at 7.2 mV
  against 2 to 3 mV elsewhere (lane: 0.32%). The grid has one M5 pair every
  5.4 um there, the same as in the lane.

4 Not checked
=============

The ECO stage, which would clear the leftover violations and repair
timing, was skipped (``ECO=0``). The bank's pins here are those of
level_bank-14, not the spread read returns of level_bank-15, so these views
do not fit the top of obr_engine-13.
