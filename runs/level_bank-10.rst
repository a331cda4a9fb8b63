.. ============================================================================
.. level_bank-10.rst
.. Bank global route without clock rules, M5 over the memories
.. ============================================================================

=====================================================
level_bank-10: the bank's overflow is local, not 34k
=====================================================

1 Runs
======

Two global routes were run on the tree-stage database of level_bank-08
(commit ``fcd1a49``), each with the route stage's layer adjustments (M2
0.30, M3 0.20, 0.15 above) and ten extra iterations, and with the clock
nets' non-default rules removed as the route stage of commit ``57039b2``
does. The second also kept M5's adjustment off the memories.

2 Diagnosis
===========

The 34,520 overflows of level_bank-08 came from a trial that kept the
double-spacing rules of the clock nets. Without them the same database
leaves 2,041. They are local: horizontal overflow at the pin edges of the
two inner columns beside the top memories and in the north band above
them (x 40 to 50 and 70 to 80 um, y 160 to 193 um), and vertical overflow
in the centre spine at the lane pins' height (y 80 to 100 um).

.. code-block:: text

   Layer   Resource   Demand    Overflow   Resource   Demand    Overflow
           (rules removed)                 (M5 adjustment off the memories)
   M2       294964    138412      111       294964    137036       93
   M3       433827    326096      431       433827    321508      166
   M4       362396    151937      391       362396    148555      361
   M5       498747    311478      745       546671    320366      311
   M6       433998    184887      363       433998    182709      339
   Total                         2041                             1270

Over a memory, M5 is the only vertical layer and carries only straps and
passing wires, which need none of the room that the adjustment keeps for
the detailed router among cell pins. Keeping it off the memories gave M5
48,000 tracks more and took the overflow to 1,270. The rest sits where the
placement is crowded.

3 Fix
=====

The route stage now keeps the adjustments of the layers in the level's
``macro_route_layers`` (M5 for the bank) only on the areas clear of
macros, merged into columns. With 65 small regions, one for each free cell
of the macro grid, the router read M5's capacity as 39,966,133 tracks
instead of about 543,000, so the merge is required. The bank's global
placement is routability-driven, to spread the local hot spots (commit
``0167d0b``).

4 Not checked
=============

Neither route was followed by repair or detailed routing.
