.. ============================================================================
.. level_bank-30.rst
.. The merged RTL on the frozen outline, reset registers at their pin
.. ============================================================================

=====================================================================
level_bank-30: frozen outline and pins, reset registers at their pin
=====================================================================

1 Run
=====

The bank was built from synthesis in ``build/bank31`` with ``make groute
LEVEL=level_bank FLOW_ROOT=build/bank31 FLOW_THREADS=7`` at ``e74d0ab``:
the merged RTL (the central crossbar decode of level_bank-27), level_bank-26's
outline and 598 signal pins (``pin_freeze.tcl``), the reset port's 25
registers moved to its pin after global placement, and the scan input
exception. Detailed routing was to follow only with no overflow and setup
better than -40 ps at the end of the global route stage.

2 Results
=========

.. code-block:: text

   floorplan      55.9% planned, the outline of level_bank-26
   global place   "port registers moved to the pin of core_rst_n: 25"
   placement      -6.1 ps (TNS -27.0), hold -7.3 ps, 29,774 cells, 61.2%,
                  0 overflows (estimate); level_bank-23's placement: -5.6 ps,
                  29,657 cells
   tree stage     -30.9 ps (TNS -671.0), hold +4.3 ps, 33,388 cells; worst at
                  the updater's request ports into its queue's port
                  registers; no reset path among the five worst
   first global   22 overflows after 30 extra passes (18 min), carried into
   route          repair (the level allows 25); 28 after design repair
                  (753 buffers in 385 nets)
   setup repair   -284.6 ps on 882 endpoints on the first route's parasitics
                  (level_bank-27: -196.9 ps on 866), -67.6 ps on 13 after
                  repair (level_bank-27: -21.4 ps on 9)
   hold repair    -43.5 ps at a memory's data pin to +12.2 ps, 27 buffers
   reroutes       the incremental reroute left 11 overflows; routed again
                  from scratch (30 extra passes, 18 min): "global route after
                  repair left 108 overflows"; the stage stopped there, and
                  detailed routing was not started

3 Reading
=========

The reset registers at their pin take the reset paths off the tree
stage's worst list (level_bank-27 missed by up to 46.5 ps there). But the
first global route of this placement no longer clears (22 overflows where
level_bank-27's cleared in 12 extra passes), on its detoured parasitics
setup repair ends 46 ps short of level_bank-27's at the same stage, and
after repair the route ends with 108 overflows. The bank's routing
has no slack left for a change of placement; the next builds need room in
the centre spine and the memory gaps before anything else.
