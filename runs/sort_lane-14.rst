.. ============================================================================
.. sort_lane-14.rst
.. The lane rebuilt in an empty build folder and signed off
.. ============================================================================

====================================================
sort_lane-14: lane rebuilt from synthesis, signed off
====================================================

1 Run
=====

The build folder was empty, so the lane was rebuilt from synthesis with
``make abstract gds LEVEL=sort_lane FLOW_THREADS=4`` on the flow of
``d8fc6ad`` (the lane's stage inputs are unchanged at ``29028ac``), and
judged by ``signoff run signoff/sort_lane.toml -j 3 --out
build/signoff/sort_lane-14`` (30 minutes). ``make scan-shift
layout-figures LEVEL=sort_lane`` ran on its final netlist and database.
These are the lane views that the top of this pass reads.

2 Results
=========

==========================  ==============  ==============
Figure                      sort_lane-13    sort_lane-14
==========================  ==============  ==============
Global route setup / hold   n/a             +52.1 / +15.0 ps, 0 overflows
ECO                         36 cells        53 cells, 63 slew misses to 0
Final report setup / hold   +49.2 / +15.0   +46.0 / +14.9 ps
Sign-off setup / hold       +49.1 / +15.0   +45.8 / +14.9 ps
Cells                       20,506          20,503
Router violations           0               0
IR drop VDD / VSS           n/a             0.321% / 0.345%
Verdict                     SIGNOFF PASS    SIGNOFF PASS, 28 passed, 6 N/A
==========================  ==============  ==============

.. code-block:: text

   PASS  slack        36 of 36 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1794 s
   SIGNOFF PASS sort_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   scan_shift: PASS, 8 chains of sort_lane          (chains of 407 to 417 flops)
   SLVT share 7.5 %, spare area 2.97 %, farthest row point 30.0 um, utilization 60.7 %

The rebuild differs from sort_lane-13 by 3 cells and 3.3 ps of setup, in
the ECO stage's repairs; the stages run with 4 threads, as before.
