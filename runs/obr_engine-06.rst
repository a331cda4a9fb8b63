.. ============================================================================
.. obr_engine-06.rst
.. Top clock tree on trunks and first global route
.. ============================================================================

=======================================================
obr_engine-06: top tree on trunks, global route stopped
=======================================================

1 Run
=====

The top was synthesized and placed again in its early folder
(``FLOW_ROOT=build/early``, ``BUILD_PARTITIONS=0``) at commit ``172f9b1``,
whose decoder opens each lane-word clock gate on a chosen word. Its tree
stage ran with the clock trunks and leaf-ordered scan chains of commit
``a0c2067`` (hold repair still with one buffer type), and ``make route``
was then started on it.

.. code-block:: text

   place          setup -98.9 ps (ideal clocks)      745 global-route overflows
   clock trunks   north: 1521 sinks, 528.2 ps with 0 delay buffers
                  south: 341 sinks, 527.6 ps with 10 delay buffers
   partitions     u_bank 10 repeaters, u_lane0-3 6 to 15 repeaters
   tree stage     setup -162.0 ps before repair; 1650 hold endpoints, 4888 hold buffers
                  setup -64.1 ps, hold -54.2 ps (summary, func mode)
   global route   1454 overflows (M2 446, M3 683); setup -117.7 ps, hold -81.1 ps

2 Diagnosis
===========

**Tree.** A single tree over the top's sinks put its branch points in the
west channel, because the bank and lanes cover the middle, and reached the
east ends of the strips over 200 um of leaf wire: insertion 397 to 616 ps
at SS, and the decoder's skid registers 90 ps behind the mean at FF, which
cost 4,390 hold endpoints and stopped hold repair at RSZ-0060. With one
trunk for each free region the tree stage completed for the first time:
1,650 hold endpoints and 4,888 buffers. Both trunks arrive at about 528 ps
at SS, which is still long. The north tree alone is 528 ps deep, and the
south trunk was delayed to match it.

**Lane-word gates.** The chosen-word enable took the worst path from
-344.6 ps to -162.0 ps before repair, and repair closed it. The worst paths
after the tree start at ``port_slot``, clocked 171 ps after the decoder's
registers that it feeds.

**Global route.** Four nets cause 1,108 of the 1,454 overflows. Two are
chains of long-wire buffers from ``u_lane1`` in the west to the decoder's
logic in the south-east strip, placed straight across the bank at
``y = 76`` to ``94`` um, where no horizontal layer has any capacity. Two
are scan chain hops between the north and south strips. The router then
spent 45 minutes disabling the non-default rules of clock nets one at a
time in search of capacity that does not exist, and the run was stopped.

A trial global route on the same tree-stage database with the clock
nets' non-default rules removed (12 nets) finished in 2 minutes with 1,041
overflows, 765 of them on three nets: the two buffer chains across the
bank and one scan hop between the strips, whose straight path runs over
the middle of the bank and found no route there. Why M7 over the bank did
not carry it was not analysed.

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow      (trial, rules removed)
   M2       755077     88665  11.74%      453
   M3      1050447    154108  14.67%      341
   M5       845762     62923   7.44%      146
   M7       619445     15719   2.54%       52
   Total   4758344    475160   9.99%     1041

3 Next
======

* Route east-west top nets through the strips: the long-wire repair at
  placement must not put its buffers in the channels beside the bank.
* Keep scan chains inside one strip, with the north chains' ports on the
  north edge, so that no hop crosses the bank.
* Shorten the north tree, whose 528 ps sets the whole top's insertion.

4 Not checked
=============

The top has no routed database, GDS or sign-off run. Its partition views
are early ones: the lane's are from its routed run of sort_lane-05 and the
bank's from its tree stage of level_bank-06.
