.. ============================================================================
.. sort_lane-17.rst
.. Lane from the tree stage with the spare flops on the nearest leaves
.. ============================================================================

=====================================================================
sort_lane-17: spare flops hung on the nearest register leaves
=====================================================================

1 Run
=====

The tree stage of ``c1a2b5e`` took the spare flops off the clock before
the tree and hung each on the nearest register leaf after it. The lane was
built again from that stage on sort_lane-16's placement with ``make gds
abstract LEVEL=sort_lane FLOW_THREADS=3`` and judged by ``signoff run
signoff/sort_lane.toml -j 3 --out build/signoff/sort_lane-17``.

2 Results
=========

.. code-block:: text

   tree stage    setup +19.3 ps, hold +13.5 ps, 20,469 cells; 72 spare flops hung
   global route  0 overflows
   ECO           setup +28.2 to +28.1 ps, hold +11.9 to +15.0 ps, 46 slew
                 misses to 0 with 65 cells, 0 router violations
   FAIL  clocks  slew/func/TT: 93.507 ps (at most 60), u_merge.load_copy[6]$_DFF_P_/CLK;
                 22 of 3364 pins over
   FAIL  record  setup_slack_ns 0.028072, recorded as 0.049133 (within 0.02)
   SIGNOFF FAIL sort_lane (not signed off): 26 passed; failed: clocks, record

3 Reading
=========

The lane's spare groups hold eight flops each at one spot. Each flop went
to the nearest leaf, so whole groups landed on the same few leaves: 14
spare flops joined the 17 registers of ``clknet_leaf_1_core_clk_regs``
(53 um across), and seven other leaves took 5 to 10 each. The same rule
put 33 spare flops and 21 registers on one leaf of the top's north trunk,
278 um across (obr_engine-29's tree stage). The spare flops go back to the
tree builder (``flow/cts.tcl`` after ``c1a2b5e``); only registers far from
their leaf move. Withdrawn.
