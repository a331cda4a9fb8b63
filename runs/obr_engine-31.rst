.. ============================================================================
.. obr_engine-31.rst
.. Top on the grid of 92ecc14, to the global route stage
.. ============================================================================

=====================================================================
obr_engine-31: the bank's grid halo restored, global route
=====================================================================

1 Run
=====

The top was built from synthesis in ``build/top32`` with ``make groute
LEVEL=obr_engine FLOW_ROOT=build/top32 FLOW_THREADS=8 BUILD_PARTITIONS=0``
on the grid of ``92ecc14`` (the bank's grid halo back at 2 um, the lanes'
at 0.5 um, M5 offset 0.780 um) and the tree stage of ``62eee55``, with
level_bank-26's and sort_lane-16's views. A first tree stage stopped on a
copy of ``flow/cts.tcl`` read while that file was being rewritten
(``Ambiguous command name "s"``) and was run again. The run ends at the
global route stage: detailed routing did not fit in the session.

2 Results
=========

.. code-block:: text

   tree stage    setup -30.0 ps (TNS -334.8), hold -3.5 ps, 25,938 cells
                 (obr_engine-30's figures); 12 registers moved, 6 repeaters
   global route  0 overflows; repair found 684 slew misses and put 1,594
                 buffers in 349 nets; setup +10.5 ps, hold +15.1 ps, 27,588 cells

The grid change leaves placement and the tree as in obr_engine-30 and
routes globally without overflow. Its pdngen probe on obr_engine-30's tree
database showed the bank's M8 straps ending at 238.88 um, as in
obr_engine-27 (which passed DRC), M8 pairs across the east channel every
10 um, and whole M5 pairs in both channels. IR drop, DRC and the M6 stub
of obr_engine-30 are judged only once it is routed.
