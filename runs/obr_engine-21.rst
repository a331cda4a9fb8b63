.. ============================================================================
.. obr_engine-21.rst
.. Top placed on the RTL with the claim
.. ============================================================================

==============================================
obr_engine-21: top on the RTL with the claim
==============================================

1 Run
=====

``make groute LEVEL=obr_engine FLOW_ROOT=build/t1 BUILD_PARTITIONS=0
FLOW_THREADS=4`` on the RTL of ``d75d4e5`` (claim, busy limit, 35-place
hold buffer), with the tree-stage views of level_bank-23 and sort_lane-15
(``make early-views``). A first placement on the claim's first RTL
(``905f815``) read -134.7 ps and led to the retiming merged at ``d75d4e5``.

2 Results
=========

.. code-block:: text

   synthesis   19,261 cells, 5,459 scan flops (16,845 and 5,054 before the claim)
   placement   setup -39.1 ps (TNS -56.3 ps), hold -7.3 ps, 0 estimated overflows
               (first RTL of the claim: -134.7 ps, TNS -5,219.7 ps)
   spares      114 groups of 7 cells, 3.19% of the cell area
   tree stage  Error: cts.tcl, 218 scan: the south edge has 1369 core_clk flops
               for 2 ports, and no edge takes the rest

The worst placement paths run inside the decoder, from the claim's
registered ``claimable_q`` to the lanes' record registers (-39.1 ps) and
from ``beat_q`` to ``rec_data`` (-9.0 ps), where the previous RTL placed
at about -20 ps before the tree stage's repair.

The stitch stopped: with 114 spare scan flops, the top's core-clock flops
number about 5,518, and its nine core-clock chains of at most 600 flops,
filled to 97%, hold 5,238. The top needs an eleventh chain, that is a
scan port pair more (``TOP_CHAINS`` and ``scan_edges``), which changes
its pins and the bit map of Interfaces, Section 12.

3 Still open
============

The scan port pair, then the top's tree, route and sign-off on the new RTL.
