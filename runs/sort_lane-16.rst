.. ============================================================================
.. sort_lane-16.rst
.. Lane rebuilt with spare groups on a finer grid
.. ============================================================================

==================================================
sort_lane-16: spare groups on the 30 um grid
==================================================

1 Run
=====

sort_lane-15 left one core point 30.1 um from a spare group. With the
bank's 30 um grid of groups (``9cc1fe5``), the lane was rebuilt from
synthesis with ``make abstract gds LEVEL=sort_lane FLOW_THREADS=3`` on the
flow of ``4409288`` (the global route stage's hold-pin step inserted no
cell here), and judged by ``signoff run signoff/sort_lane.toml -j 3 --out
build/signoff/sort_lane-16`` (20 minutes). ``make scan-shift
layout-figures LEVEL=sort_lane`` ran on its final netlist and database.
These are the lane views that a top built now reads.

2 Results
=========

.. code-block:: text

   SIGNOFF PASS sort_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   scan_shift: PASS, 8 chains of sort_lane
   SLVT share                            7.5 %      <= 28.0 %  pass
   spare area share                     3.15 %       >= 2.0 %  pass
   farthest point on rows              20.1 um     <= 30.0 um  pass
   utilization                          60.7 %  56 % at start  reported

==========================  ==============  ==============
Figure                      sort_lane-15b   sort_lane-16
==========================  ==============  ==============
Global route setup / hold   +57.9 / +14.0   +51.1 / +15.1 ps
ECO                         30 cells        41 cells, 77 slew misses to 0
Sign-off setup / hold       +51.0 / +14.9   +51.5 / +15.0 ps
Cells                       20,413          20,499
IR drop                     0.392%          0.403%
Clock latency / skew        210.9 / 28.3    209.3 / 25.7 ps
Spares, farthest point      2.98%, 30.1 um  3.15%, 20.1 um
Verdict                     SIGNOFF PASS    SIGNOFF PASS, 28 passed, 6 N/A
==========================  ==============  ==============

The route ended with no violation after 5 passes. Power is 11.8 mW.
