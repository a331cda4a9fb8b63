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

3 Not checked
=============

``signoff run`` was not run on this database in this stop, and the ECO
stage, which would clear the leftover violations and repair timing, was
skipped (``ECO=0``). The bank's pins here are those of level_bank-14, not
the spread read returns of level_bank-15, so these views do not fit the
top of obr_engine-13.
