.. ============================================================================
.. obr_engine-23.rst
.. Top with the decoder's moved cells spread over the south strip
.. ============================================================================

=====================================================================
obr_engine-23: decoder cells spread, global route still overflows
=====================================================================

1 Run
=====

As obr_engine-22 (RTL of ``8a8c17f``, sort_lane-16 and level_bank-24
views, ``FLOW_THREADS=8``, ``build/top23``), from the floorplan on, with
the placement stage of ``481b31e``: the 1,175 decoder cells moved south
are spread over the south strip and the pockets under the lanes, in bins
of 5.4 um by 8 rows filled to at most 55%.

2 Results
=========

.. code-block:: text

   placement     setup -20.1 ps (TNS -21.5 ps), hold -7.3 ps; every floorplan
                 and scan target met
                 densest 20 x 10 um bin of the south 59% (88% in obr_engine-22)
   tree stage    setup -15.8 ps, hold -7.0 ps, 25,921 cells
   global route  Error: groute.tcl, 80 global route left 2190 overflows
                 (M2 862, M3 635, M4 426, M5 175, M6 92)

Of the overflows at 195 to 240 um by 0 to 45 um, 941 horizontal and 754
vertical lie on edges of no capacity inside the bank's outline, against
about 250 on the strip's own edges: the router cut the corner between the
strip under the bank and the pocket under lane 2. The nets there join the
busy registers and the decoder's claim, queued, port-slot and beat
registers, which global placement had left in the strip under the bank's
south-east corner (x = 218 to 228 um), to their logic at 255 to 293 um,
beside clock spines and lane 2's clock repeaters that turn there.

3 Change that followed
======================

The moved cells go to the pockets under the lanes and the strip below
them only, and every decoder and busy register moves with them, wherever
global placement left it (2,263 cells). On this run's global placement
the strip under the bank then holds 3 to 15% of its bins' area, and the
densest bin of the pocket under lane 2 57% (``22185ee``, obr_engine-24).
