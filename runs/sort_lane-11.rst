.. ============================================================================
.. sort_lane-11.rst
.. Lane rebuilt with the route stage split in two
.. ============================================================================

==============================================================
sort_lane-11: lane rebuilt with split route stages, signed off
==============================================================

1 Run
=====

``make cts LEVEL=sort_lane FLOW_THREADS=4`` at ``5e4cba5`` and then
``make gds abstract LEVEL=sort_lane FLOW_THREADS=4`` at ``620bf1d`` built
the lane in an empty folder (``build/flow``), and ``signoff run
signoff/sort_lane.toml -j 3`` judged it. Commit ``620bf1d`` splits the
route stage into ``5_1_groute`` (global route and repair) and ``5_route``
(fill and detailed routing, which reads the global route's guides from the
database). The stages before routing are unchanged since sort_lane-10.

2 Results
=========

=========================  ==============  ==============
Figure                     sort_lane-10    sort_lane-11
=========================  ==============  ==============
Tree stage setup / hold    +57.0 / +14.2   +57.0 / +14.2
Global route setup / hold  +51.8 / +9.0    +51.8 / +9.0
ECO slew misses            151 to 0        151 to 0
ECO cells added            44              44, 0 router violations
Sign-off setup / hold      +47.8 / +15.0   +47.8 / +15.0 ps
Cells                      20,506          20,506
Verdict                    SIGNOFF PASS    SIGNOFF PASS, 28 passed
=========================  ==============  ==============

.. code-block:: text

   figures: setup_slack_ns=0.047825 hold_slack_ns=0.015003 cell_area_um2=2869.6
            wire_length_um=1.1943e+05 power_mw=11.773 timed_endpoints=14140
   SIGNOFF PASS sort_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Detailed routing took 42 minutes on 4 threads.

3 Not checked
=============

The lane's global route needed no reroute, so the route stage's path
that routes a marked database from scratch did not run here. The catch
around repair that ``groute.tcl`` gained after this run (obr_engine-09)
changes nothing where repair does not fail, but this lane was not rebuilt
with it.
