.. ============================================================================
.. obr_engine-28.rst
.. obr_engine-27's routed top on level_bank-26's views and GDS
.. ============================================================================

=====================================================================
obr_engine-28: the routed top on level_bank-26
=====================================================================

1 Run
=====

obr_engine-27's routed database (``5_route.odb`` of ``build/top25``) was
copied to ``build/top28``, whose partition folders point to
``build/flow`` (level_bank-26 and sort_lane-16). level_bank-26's LEF is
the same as level_bank-24's, so the wires stand as routed. The ECO and
final stage scripts of ``b0e18e0`` ran on it in a session each
(``FLOW_THREADS=6``), and the GDS was merged with the Makefile's
commands, taking level_bank-26's GDS. ``make`` itself was not used: the
top's stamps name level_bank-24's views, and its tree stage's script has
changed since (for the bank's early launch only), so it would have built
the top again from the tree stage.

A sign-off run with level_bank-26's views on obr_engine-27's GDS
(obr_engine-27d, stopped) had found the GDS's bank cell unlike
level_bank-26's (LVS) and hold -1.5 ps at FF from ``u_bank/done_slot[1]``
to ``u_busy.done_slot_q[1]/D``.

2 Results
=========

.. code-block:: text

   ECO           setup -108.5 to +10.7 ps (threshold passes as obr_engine-27);
                 hold pass 1: 9 cells on short paths, 8 swapped, hold +0.1 ps;
                 719 cells swapped
   final_report  func setup +10.7 ps, func hold +0.1 ps, shift hold -8.0 ps,
                 0 router violations

``signoff run signoff/obr_engine.toml -D top_flow=build/top28 -j 12 --out
build/signoff/obr_engine-28``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  routing, lvs, equiv, crossings, gatesim, mutants, bench, coverage
   OPEN  ir           fail drop/VDD: 2.59 %, 18.1 mV at u_bank (178.623, 109.209)
                      fail drop/VSS: 4.9481 %, 34.6 mV at clock_spine_column3_44522
   OPEN  clocks       clock slew 171.4 ps at TT at 36 pins
   OPEN  electrical   476 slew misses at SS
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN obr_engine (not signed off): 25 passed; open: ir, clocks,
     electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
   fail level_bank: build/signoff/level_bank-26/report.json says FAIL

Setup +10.7 ps at SS and hold +0.1 ps, every item of both modes at SS,
TT and FF. Power 161.7 mW, clock latency 436.1 ps, skew 118.2 ps, port
skew 50.9 ps, clock slew 171.4 ps, wire 397,644 um, 26,559 cells. No
check fails outside the pending list; the open items are those of
obr_engine-27, and the bank's own run (level_bank-26), which fails on the
clock slew at its four early registers (a pending row since ``d6bf0c1``,
after that run).

3 Still open
============

- IR drop: the east channel's column 3 trunk (VSS) and the bank's centre
  (VDD), as in obr_engine-27.
- 476 slew misses and one clock leaf across the north strip.
- The bank's setup and clock slew (level_bank-26).
- The top's stamps still name level_bank-24's views: a ``make`` of the
  top on ``build/flow`` rebuilds it from the floorplan on level_bank-26.
