.. ============================================================================
.. obr_engine-29.rst
.. Top on the channel grid, the slew headroom and spare flops on the leaves
.. ============================================================================

=====================================================================
obr_engine-29: top with M8 across the channels, stopped in routing
=====================================================================

1 Run
=====

The top was built from synthesis in ``build/top29`` on the flow of
``d16e01c`` with ``make gds LEVEL=obr_engine FLOW_ROOT=build/top29
FLOW_THREADS=7 BUILD_PARTITIONS=0``, whose partition folders hold copies
of level_bank-26's and sort_lane-16's views and GDS. Against obr_engine-27
it has the partitions' grid halo of 0.5 um (M8 pairs across both
channels), 40% slew and 25% capacitance headroom in the repair before
routing, and the tree stage of ``c1a2b5e`` (spare flops hung on the
nearest register leaf after the tree).

2 Results
=========

.. code-block:: text

   placement     setup -33.6 ps (as obr_engine-25), 22,463 cells
   tree stage    setup -37.0 ps (TNS -419.9), hold +13.7 ps, 25,822 cells;
                 114 spare flops hung on 20 leaves
   global route  0 overflows; repair found 683 slew misses and put 1,603
                 buffers in 348 nets; after repair setup +10.2 ps, hold +15.0 ps,
                 27,494 cells

The tree stage's worst path runs from ``snap_valid`` through two hold
cells (177 ps) to the skid gate's clock gate enable.

3 Reading
=========

Hung on the nearest register leaf, the spare flops of the pockets and
strips gathered on a few leaves: ``clknet_leaf_2_clock_trunk_north_net_regs``
took 33 spare flops and 21 registers over 278 um, and a south leaf 27
spare flops over 334 um. The lane showed the same (sort_lane-17). The run
was stopped in detailed routing and taken again from the tree stage with
the spare flops left to the tree builder (obr_engine-30).
