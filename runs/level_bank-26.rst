.. ============================================================================
.. level_bank-26.rst
.. Bank with the lane queues' head_valid clocked one stage early
.. ============================================================================

=====================================================================
level_bank-26: early launch of the lane queues' head_valid
=====================================================================

1 Run
=====

level_bank-23's placement (the folder of the withdrawn level_bank-25,
``build/flow/level_bank``, whose synthesis, floorplan and placement stamps
match the current sources) was taken on from the tree stage with ``make
gds abstract LEVEL=level_bank FLOW_THREADS=6`` on the flow of ``ef8223a``.
The bank's ``cts_settings.tcl`` names the four lane queues' ``head_valid``
registers, and the tree stage moves each from its leaf net to the net
above its leaf buffer:

.. code-block:: text

   g_lane[0].u_queue.head_valid from clknet_leaf_9_core_clk_regs to clknet_2_2_0_core_clk_regs
   g_lane[1].u_queue.head_valid from clknet_leaf_10_core_clk_regs to clknet_2_2_0_core_clk_regs
   g_lane[2].u_queue.head_valid from clknet_leaf_33_core_clk_regs to clknet_2_1_0_core_clk_regs
   g_lane[3].u_queue.head_valid from clknet_leaf_26_core_clk_regs to clknet_2_3_0_core_clk_regs

In level_bank-24 these registers launched 172 of the 195 failing setup
endpoints (-150.5 ps worst, -105.6, -96.2, -150.5 and -84.2 ps for lanes
0 to 3) from late register-tree leaves, while their own D inputs had 240
to 566 ps of setup slack; their launched paths kept 47 to 74 ps of hold at
SS. A first try stopped after the tree was built: the pattern did not
match the database's escaped names, and the stage's check caught it.

2 Results
=========

.. code-block:: text

   tree stage    setup -72.0 ps (TNS -993.8), hold -35.9 ps, 33,481 cells;
                 worst paths: updater port inputs into u_updater.u_queue
   global route  0 overflows; after repair setup -113.9 ps (TNS -6,029.1),
                 hold +12.6 ps, 35,389 cells; worst paths now launched by
                 g_lane[0].u_queue.entry_q[74] and [75] into the slices'
                 data registers
   detailed route 33,601 violations after pass 0, 29 after pass 16,
                 1 from pass 21 to pass 28, 0 after pass 29
   ECO           threshold flavours only: -164.8 ps (TNS -42,827.7) to
                 -80.6 ps (TNS -1,624.6), hold +5.3 ps; 1,684 slew misses
                 before, 1,596 after
   final_report  func setup -80.6 ps (TNS -1,668.1), hold +5.3 ps, shift
                 setup +7,202.7 ps, hold +5.3 ps, 0 router violations,
                 35,389 cells, SLVT 14.5%

=====================  ===============  ===============
Figure                 level_bank-24    level_bank-26
=====================  ===============  ===============
Global route setup     -82.3 ps         -113.9 ps
Global route hold      +10.2 ps         +12.6 ps
ECO, setup before      -170.9 ps        -164.8 ps
Final setup (flow)     -150.5 ps        -80.6 ps
Final hold (flow)      +5.7 ps          +5.3 ps
Slew misses after ECO  1,095            1,596
Router violations      0                0
=====================  ===============  ===============

With head_valid early, the queue entries' data (``entry_q``) take the
lead on the same crossbar paths at the global route stage, which reads
31.6 ps worse than level_bank-24's; after the detailed route the
threshold-only patch reaches -80.6 ps, 69.9 ps better than
level_bank-24. The LEF of this run is the same as level_bank-24's, line
for line. The early clock alone does not close the crossbar; its paths
need less logic or wire between the queue heads and the slices.
