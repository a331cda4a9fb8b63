.. ============================================================================
.. obr_engine-18.rst
.. Top rebuilt on the bank's tree-stage views of level_bank-20
.. ============================================================================

=============================================================
obr_engine-18: top on level_bank-20's early views, routing
=============================================================

1 Run
=====

Run c of obr_engine-17 (``build/t0``), the flow of ``29028ac`` unchanged,
was built from synthesis on the lane's and the bank's tree-stage views
(``make early-views``, sort_lane-14 and level_bank-20), with 4 threads to
the global route and ``make route ROUTE_PASSES=16 FLOW_THREADS=7`` after
it. The bank's routed views came later in the same session, so this run
could not reach a GDS or a sign-off run on them.

2 Results
=========

.. code-block:: text

   placement     setup -20.9 ps   hold -7.3 ps    19,630 cells   0 estimated overflows
   tree          setup  -6.0 ps   hold +4.2 ps    22,825 cells
   global route  setup +10.5 ps   hold +15.0 ps   23,474 cells   4,020.9 um2   0 overflows

The detailed router's counts, against obr_engine-15 (the bank's earlier
routed views):

.. code-block:: text

   pass            0       1      2      3      4      5      6      7      8      9    10   11   12   13
   obr_engine-18   15,427  6,276  5,285  2,331  2,081  1,883  1,523  1,379  1,278  927  659  490  285  251
   obr_engine-15   15,717  6,225  (pass 3: 2,654; pass 7: 1,695; pass 15: 553)

After pass 13 the count stood at 251, against 553 for obr_engine-15 after
pass 15. The route had not finished its 16 passes when the session had to
end, so the run has no routed database, GDS or sign-off run. Where the 251
lay was not read (the router writes its report every fourth pass, and the
one after pass 12 was not opened).

