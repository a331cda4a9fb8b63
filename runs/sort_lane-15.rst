.. ============================================================================
.. sort_lane-15.rst
.. Lane rebuilt with the memory check derate
.. ============================================================================

=====================================================
sort_lane-15: lane rebuilt with the memory check derate
=====================================================

1 Run
=====

The build folder was empty. The lane was rebuilt from synthesis with
``make abstract gds LEVEL=sort_lane FLOW_THREADS=4`` on the constraints of
``c521a1b``, in which the register file's setup and hold checks take the
10% derate (55 ps each, where OpenSTA had kept the library's 50 ps with
``-cell_delay`` alone). The first sign-off run (``--out
build/signoff/sort_lane-15``) failed electrical on two pins and, since the
bench changed in the checkout while it ran, bench, coverage, mutants and
gatesim. The ECO stage then took 5% of slew and capacitance headroom
(``ef6ff4f``, ECO stage rerun on the same route, 3 threads), and the second
run (``--out build/signoff/sort_lane-15b``, 16 minutes) signed off.

2 Results
=========

.. code-block:: text

   fail slew/func/FF: 2 pins over; worst u_intake.entry_q[320]$_DFF_P_/SE 0.3201 ns (at most 0.32)
   SIGNOFF FAIL sort_lane (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, electrical

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS sort_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==========================  ==============  ==============
Figure                      sort_lane-14    sort_lane-15b
==========================  ==============  ==============
Global route setup / hold   +52.1 / +15.0   +57.9 / +14.0 ps
ECO                         53 cells        30 cells, 96 slew misses to 0
Sign-off setup / hold       +45.8 / +14.9   +51.0 / +14.9 ps
Cells                       20,503          20,413
IR drop                     0.345%          0.392%
Clock latency / skew        n/a             210.9 / 28.3 ps
Verdict                     SIGNOFF PASS    SIGNOFF PASS, 28 passed, 6 N/A
==========================  ==============  ==============

``make scan-shift layout-figures LEVEL=sort_lane`` on the final database:
8 of 8 chains shift (408 to 415 flops), SLVT 7.5%, spares 2.98% of the
area, utilization 60.5%, and the farthest core point lies 30.1 um from a
spare group, against the limit of 30 um:

.. code-block:: text

   farthest point on rows              30.1 um     <= 30.0 um  FAIL
     at                            (35.1, 1.1)
   layout_figures: FAIL, 1 figures miss their bars on sort_lane

3 Still open
============

The spare reach, which ``9cc1fe5`` mends with the bank's 30 um grid of
groups in a rebuild (sort_lane-16).
