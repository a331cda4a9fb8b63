.. ============================================================================
.. level_bank-17.rst
.. ECO stage on the capped bank route, stopped
.. ============================================================================

=================================================
level_bank-17: ECO stage on level_bank-16, stopped
=================================================

1 Run
=====

The ECO stage of ``93747a5`` ran on a copy of level_bank-16's routed
database in ``build/bank17`` (flow of ``c07386f``, 4 threads,
``ECO_PASSES=8``), to repair timing on extracted parasitics and to route
afresh the nets at the 3,046 router violations that the capped route left.

2 Results
=========

Repair on the extracted parasitics of the routed database:

.. code-block:: text

   design repair   333 buffers in 309 nets, 40 cells resized
   setup repair    -137.682 ps (823 endpoints) to -55.513 ps (17 endpoints), 1,243 cells resized, 22 cloned
   hold repair     -50.065 ps to -8.021 ps, 233 hold buffers
   legalization    997 cells moved, at most 25.9 um

The incremental global route that follows (``global_route
-end_incremental``) then spent about three hours in its maze router on one
thread, and the run was stopped 3 h 23 min after the stage began, with
no patched database. No detailed route ran.

3 Outcome
=========

The repair shows that the bank's setup miss is not beyond sizing: with the
route's own parasitics, 17 endpoints stay within 56 ps. The stage cannot
serve a database whose global route is as crowded as this one, because
the reroute of several thousand nets around the violations does not end.
The bank needs a floorplan whose spines route clean first.
