.. ============================================================================
.. sort_lane-12.rst
.. Lane rebuilt and signed off on a replaced machine
.. ============================================================================

=============================================
sort_lane-12: lane rebuilt on a new machine
=============================================

1 Run
=====

The machine came up with an empty build cache, so ``make gds abstract
LEVEL=sort_lane FLOW_THREADS=4`` built the lane from synthesis in an empty
folder (``build/flow``) at commit ``7a6447d``, and ``signoff run
signoff/sort_lane.toml -j 3 --out build/signoff/sort_lane`` judged it.
The flow differs from sort_lane-11 only in the catch around repair in
``groute.tcl``, which did not fire.

2 Results
=========

The figures below repeat those of sort_lane-11 exactly.

=========================  ==============  ==============
Figure                     sort_lane-11    sort_lane-12
=========================  ==============  ==============
Tree stage setup / hold    +57.0 / +14.2   +57.0 / +14.2 ps
Global route setup / hold  +51.8 / +9.0    +51.8 / +9.0 ps
Sign-off setup / hold      +47.8 / +15.0   +47.8 / +15.0 ps
Cells                      20,506          20,506
Detailed route             42 min          22 min (4 threads)
Verdict                    SIGNOFF PASS    SIGNOFF PASS, 28 passed
=========================  ==============  ==============

.. code-block:: text

   PASS  slack        36 of 36 items passed, 563 s
   PASS  drc          3 of 3 items passed, 880 s
   figures: setup_slack_ns=0.047825 hold_slack_ns=0.015003 cell_area_um2=2869.6
            wire_length_um=1.1943e+05 power_mw=11.773 timed_endpoints=14140
   SIGNOFF PASS sort_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The sign-off run took 15 minutes on 3 jobs.

3 Not checked
=============

The route stage's path that routes a marked database from scratch did
not run on the lane, whose incremental reroute after repair succeeded.
The lane was not rebuilt with the later route-stage changes (``b975b2c``),
which move its repairs outside the router's incremental mode.
