.. ============================================================================
.. obr_engine-07.rst
.. Top tree with the large-cell hold pass, route stage stopped
.. ============================================================================

==========================================================
obr_engine-07: top tree with fewer hold cells, route held
==========================================================

1 Run
=====

``make route LEVEL=obr_engine FLOW_ROOT=build/early BUILD_PARTITIONS=0``
rebuilt the top's tree stage and started its route stage with the flow of
commit ``57039b2``: hold repair first with ``HB4xp67`` only, and clock
nets without their non-default rules ahead of global routing.

.. code-block:: text

   tree stage     setup -64.1 ps, hold -52.0 ps, 780 hold cells, 22,106 cells
   global route   1051 overflows (M2 436, M3 342, M5 176), 1 min 52 s
                  setup -106.5 ps, hold -75.2 ps on global-route parasitics
   repair_design  first pass not finished after 40 minutes; stopped

2 Diagnosis
===========

The large-cell pass took the top's hold cells from 4,888 to 780 (cells
24,903 to 22,106) at the same setup. Global routing no longer stalls, but
the three nets that cross the bank still hold most of its overflow
(obr_engine-06), and the design repair on global-route parasitics, which
took about 12 minutes on the first tree, did not finish its first pass on
this one. Whether the detoured nets around the bank set that time was not
analysed. The route stage was stopped before detailed routing.

3 Not checked
=============

The top has no routed database, GDS or sign-off run.
