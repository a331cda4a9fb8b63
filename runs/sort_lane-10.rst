.. ============================================================================
.. sort_lane-10.rst
.. Lane rebuilt from a clean folder at the head flow
.. ============================================================================

==================================================
sort_lane-10: clean rebuild of the lane, signed off
==================================================

1 Run
=====

``make gds abstract LEVEL=sort_lane FLOW_ROOT=build/lane10 FLOW_THREADS=4``
built the lane from synthesis to GDS and timing views in an empty folder
with the flow of commit ``fa7f5f7``, and ``signoff run
signoff/sort_lane.toml -D flow=build/lane10`` signed it off. The signed-off
lane of sort_lane-08 had been built before the large-cell hold setting
existed and before clock nets lost their non-default rules at routing, so
this run checks that the committed flow rebuilds a lane that signs off.
The route stage already carried the stop on global-route overflow of
commit ``fa19dbe``, which this lane never met.

2 Results
=========

The stages' own summaries and sign-off's figures are given in the
following table, against the signed-off lane of sort_lane-08.

=========================  ==============  ==============
Figure                     sort_lane-08    sort_lane-10
=========================  ==============  ==============
Tree stage setup / hold    +57.0 / +14.2   +57.0 / +14.2
Global route setup / hold  +53.9 / +6.4     +51.8 / +9.0
ECO slew misses            214 to 0        151 to 0
ECO cells added            42              44, 0 router violations
Sign-off setup / hold      +50.2 / +15.0   +47.8 / +15.0 ps
Cells                      20,506          20,506
IR drop VDD / VSS          0.321 / 0.345%  0.321 / 0.345%
Clock latency / skew       201.9 / 34.2    209.8 / 33.2 ps
Port skew                  17.9 ps         15.6 ps
Verdict                    SIGNOFF PASS    SIGNOFF PASS, 28 passed
=========================  ==============  ==============

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed   (36 of the die's 64 windows)
   PASS  mutants      2 of 2 items passed   (survivor 24, argued equivalent)
   SIGNOFF PASS sort_lane: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

``make layout-figures`` on the final database gives an SLVT share of 7.5%,
spares of 2.97% of the cell area with no row point farther than 30.0 um
from a group, and a utilization of 60.7%. ``make scan-shift`` passes all
eight chains (407 to 417 flops) on the final netlist.

3 Not checked
=============

The lane's mean clock latency, 209.8 ps by sign-off's count, is over the
specification's 150 ps. DRC ran on 36 of 64 windows, as sign-off draws
them.
