.. ============================================================================
.. sort_lane-18.rst
.. Lane from the tree stage on the current tree and ECO stages
.. ============================================================================

=====================================================================
sort_lane-18: the lane on the current tree stage
=====================================================================

1 Run
=====

The tree stage of ``bcefc82`` leaves the spare flops to the tree builder
and moves only registers more than a cluster diameter from their leaf
(none in the lane). The lane was built again from that stage on
sort_lane-16's placement with ``make gds abstract LEVEL=sort_lane
FLOW_THREADS=3``, judged by ``signoff run signoff/sort_lane.toml -j 3
--out build/signoff/sort_lane-18`` (19 minutes), and checked with ``make
scan-shift layout-figures LEVEL=sort_lane``. The far-register repeaters
of ``60a0eb1`` and the port skip of the ECO stage (``dec8c30``) change
nothing here: the tree stage found no register more
than 40 um from its leaf, and no short path of the ECO started at a port.

2 Results
=========

.. code-block:: text

   tree stage    setup +60.1 ps, hold +14.1 ps; far registers: none
   ECO           setup +51.9 to +51.7 ps, hold +14.2 to +15.0 ps, 77 slew
                 misses to 0 with 41 cells, 0 router violations
   SIGNOFF PASS sort_lane: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults
   scan_shift: PASS, 8 chains of sort_lane
   SLVT share 7.5 %, spare area share 3.15 %, farthest point 20.1 um,
   utilization 60.7 %

Setup +51.5 ps and hold +15.0 ps at sign-off, 20,499 cells, IR drop
0.403%, clock latency 209.3 ps, skew 25.7 ps, clock slew 36.3 ps, power
11.8 mW: the figures of sort_lane-16, which this run reproduces on the
current flow. These are the lane views that a top built now reads.
