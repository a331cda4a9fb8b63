.. ============================================================================
.. obr_engine-25.rst
.. Top with the decoder's northern cells spread over the pockets only
.. ============================================================================

=====================================================================
obr_engine-25: first global route clean, 39 overflows after repair
=====================================================================

1 Run
=====

``make place`` and ``make groute LEVEL=obr_engine FLOW_ROOT=build/top25
BUILD_PARTITIONS=0 FLOW_THREADS=6`` on the RTL of ``8a8c17f`` and the flow
of ``1338331``, with sort_lane-16's and level_bank-24's views: the 1,175
decoder cells that global placement left in the north half go to the
pockets under the lanes and the strip below them, in bins of 5.4 um by
8 rows filled to at most 55%; the strip under the bank takes none.

2 Results
=========

.. code-block:: text

   placement     setup -33.6 ps (TNS -90.0 ps), hold -7.3 ps, 22,463 cells;
                 every floorplan and scan target met
   tree stage    setup +13.7 ps, hold -7.0 ps, 25,930 cells;
                 11 chains, 86 ports buffered ahead of flops and partitions
   global route  first route 0 overflows, 446,699 um of wire
                 (obr_engine-23: 2,190; obr_engine-22: 3,019)
   repair        592 buffers in 110 nets, 4 setup buffers, 49 hold buffers;
                 setup +10.1 ps, hold margin of 15 ps met (global-route parasitics)
   reroute       incremental: 4, then 7 overflows; from scratch:
                 Error: groute.tcl, 217 global route after repair left 39 overflows
                 (M5 33, M4 4, M6 2), written to 5_1_groute_overflow.odb

The 39 overflows stand in two report regions of the north strip at
x = 120.3 to 120.8 um, y = 214.9 to 219.5 um, above the bank's north-west
corner at the top of the west channel; the south-east corner, where the
earlier runs overflowed, is clear.

The 36 nets of those regions, read on ``5_1_groute_overflow.odb``, are the
stall's hold-buffer nets: match and select nets with pins from x = 50 to
200 um across the north strip, the clock gates' enables of hold-buffer
entries with their repair buffers near x = 105 to 115 um, and scan links
between entry registers at x = 118 to 124 um. They cross from the pocket
above lane 1 into the 11 um strip above the bank at its north-west
corner, the north's counterpart of the south-east corner.

3 Still open
============

The spot above the bank's north-west corner, then the detailed route,
which takes about four and a half hours on 8 threads at the top and was
not started in this session.
