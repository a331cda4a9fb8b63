.. ============================================================================
.. obr_engine-19.rst
.. Top detailed route on the routed views of sort_lane-14 and level_bank-20
.. ============================================================================

=====================================================================
obr_engine-19: top routed on the partitions' routed views
=====================================================================

1 Run
=====

The bank's routed views (level_bank-20) carry the same LEF as its
tree-stage views; only the Liberty timing differs. The top's stages up to
the global route were therefore taken from obr_engine-18 (flow of
``29028ac``, which ``2f2454c`` leaves unchanged), with the Liberty views of
sort_lane-14 and level_bank-20 put in place of the tree-stage ones, and the
detailed route ran on them from the flow of ``2f2454c`` with
``make route ROUTE_PASSES=20 FLOW_THREADS=8`` (``build/t4``). A clean
rebuild would also run placement, tree and global route on the routed
views; this run did not.

2 Detailed route
================

The first 14 passes repeat obr_engine-18 count for count (7 threads
there, 8 here):

.. code-block:: text

   pass   0       1      2      3      4      5      6      7      8      9    10
          15,427  6,276  5,285  2,331  2,081  1,883  1,523  1,379  1,278  927  659
   pass   11   12   13   14   15   16   17     18   19   20
          490  285  251  205  205  158  1,014  448  250  174

The route took 4 h 30 min on 8 threads (10 h 12 min of CPU) and stopped at
its cap of 20 passes with 174 violations. The router's report after pass
12 places 283 of its 285 violations at 240 to 280 um by 0 to 20 um, the
south strip's spot under lane 2 known from obr_engine-13 to -15
(EOL keep-out 132, shorts 64, metal spacing 32, end-of-line spacing 29,
cut spacing 24).

3 Not reached
=============

The final stage had just started from this database when the session had
to end, so this run has no extracted timing, GDS or sign-off run yet. The
top's latest sign-off run stays obr_engine-15.

4 Grid probe on the same netlist
================================

A floorplan of the same netlist with the M5 offset of ``d69d0ff`` (0.636
um, was 0.300) was read back with an ODB query of each M5 stripe's stacks
to M8 (``build/t5``, floorplan only). At 0.300 the east channel's VSS
stripe (238.92 um) had 2 stacks, its VDD neighbour 22; the channel's M8
spans 238.998 to 242.862 um between the halos of the bank and lanes 2 and
3, and the VSS stripe began 0.078 um before it. At 0.636 both stripes of
the east channel have 23 and 22 stacks, the west channel's keep theirs,
and the die's VSS stacks go from 513 to 534 (VDD 532 both). IR drop has
not been measured on this grid; the next full build of the top will.
