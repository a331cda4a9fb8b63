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
                 1 from pass 21 to pass 29, 0 after pass 30 (1 h 29 min on 6 threads)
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

3 Sign-off
==========

``signoff run signoff/level_bank.toml -j 8 --out build/signoff/level_bank-26``:

.. code-block:: text

   SIGNOFF FAIL level_bank (not signed off): 24 passed; failed: clocks;
     open: slack, electrical, record
   fail setup/func/SS: -0.0806 ns, g_lane[0].u_queue.entry_q[72]$_DFF_P_/QN to
     g_bank[4].u_slice.data_q[53]$_DFF_P_/D; 86 of 13024 endpoints miss, by 1.63 ns in all
   fail slew/func/TT (clocks): 170.37 ps (at most 60), g_lane[2].u_queue.head_valid$_DFF_P_/CLK;
     4 of 5731 pins over
   fail slew/func/SS: 1535 pins over; worst _23405_/B 0.6569 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst hold10009/Y 23.73 fF (at most 23.04)

Routing, DRC, LVS, IR drop, hold, equivalence, the bench and mutants pass.
The four moved registers hang directly on second-level nets of the
register tree, and those nets' wires reach them with 170.4 ps of slew at
TT; a clock buffer of their own beside them would keep most of the early
arrival. The clock slew miss was added to the pending list afterwards
(``d6bf0c1``).
