.. ============================================================================
.. obr_engine-22.rst
.. Top on the RTL with the claim and the lookup retiming, eleven top chains
.. ============================================================================

=====================================================================
obr_engine-22: top with eleven chains, stopped at the global route
=====================================================================

1 Run
=====

``make place`` and ``make groute LEVEL=obr_engine FLOW_ROOT=build/top22
BUILD_PARTITIONS=0 FLOW_THREADS=8`` on the RTL of ``8a8c17f`` (the claim
with the decoder's and stall's lookup retiming) and the flow of
``abd2861`` (eleven top chains, buffers at the ports that meet only flops
or partition pins), with sort_lane-16's views and level_bank-24's views,
written for this run from its final database, one corner a session.

2 Results
=========

.. code-block:: text

   synthesis     19,365 cells, 5,459 scan flops
   placement     setup -13.0 ps (TNS -30.8 ps), hold -7.3 ps, 22,454 cells
   check         every floorplan and scan target met; 5459 scan flops, 11 chains
   tree stage    11 chains stitched: south 449, 458 and 463 flops (bits 0, 1, 10),
                 north 569 to 584 (bits 2 to 8), reg_clk 55 (bit 9);
                 ports buffered ahead of flops and partitions: 86;
                 setup -34.3 ps (upd_valid to u_decoder.port_valid_q), hold -7.0 ps,
                 25,828 cells
   global route  Error: groute.tcl, 80 global route left 3019 overflows
                 (M2 1,006, M3 920, M4 729, M5 259, M6 96, M7 9)

The overflows stand at 200 to 240 um by 0 to 60 um, most of them on
edges of no capacity over the bank's south-east corner. The nets listed
there (``route_congestion.rpt``, read on the tree-stage database) join the
busy registers and the decoder's claim, queued and port-slot registers,
which all stood within x = 228 to 233 um and y = 2 to 8 um, in the strip
under that corner, to logic at 260 to 290 um. The placement stage had
moved 1,175 decoder cells from the north half to the south strip, each at
the mean x of its southern neighbours on one row, and the legalizer packed
them there: the 20 x 10 um bin at 260 to 280 um by 0 to 10 um held 53% of
its area after global placement, 88% after placement and 89% after the
tree stage, the spot where obr_engine-19's detailed route left its
violations.

3 Change that followed
======================

``crossings.tcl`` now spreads the moved cells over the south strip and the
pockets under the lanes, in bins of 5.4 um by 8 rows filled to at most 55%
with what global placement left there, nearest first to each cell's
target. On this run's global placement the same bin then holds 55%, and
no 20 x 10 um bin of the south more than 59% after placement
(obr_engine-23).
