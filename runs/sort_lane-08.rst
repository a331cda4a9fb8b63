.. ============================================================================
.. sort_lane-08.rst
.. Scripted ECO on the routed lane and its sign-off
.. ============================================================================

==============================================
sort_lane-08: lane after the ECO, SIGNOFF PASS
==============================================

1 Run
=====

The routed lane of run sort_lane-07 (built in ``build/lane07``) was repaired
by the ECO stage ``flow/eco.tcl`` and then passed through the final stage,
the GDS stream and the three timing views, each run as its stage command of
commit ``5c6e7e7`` on that folder, since the lane's tree stage came from the
flow of commit ``563d0c7``. ``signoff run signoff/sort_lane.toml -D
flow=build/lane07 -j 4 --record`` then judged it twice: the first run failed
only on the pending row of the slew misses that the ECO had repaired, and
the row was removed for the second.

.. code-block:: text

   setup_before         53.5 ps (TNS 0.0)
   hold_before          12.9 ps (TNS 0.0)
   slew_misses_before   214
   setup_after          53.6 ps (TNS 0.0)
   hold_after           15.0 ps (TNS 0.0)
   slew_misses_after    0
   cells_added          46
   nets_rerouted        92
   router_violations    0
   eco_minutes          43.1

2 Result
========

.. code-block:: text

   SIGNOFF PASS sort_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The ECO's ``repair_design`` split the four ``scan_en`` branches whose SE pins
had read up to 0.445 ns of slew once extracted, and hold repair took the
worst hold from +12.9 to +15.0 ps with 42 buffers, at the margin that the
top's flat timing needs.

3 Figures
=========

The sign-off figures before and after the ECO are given in the following
table.

==========================  ==============  ==============
Figure                      sort_lane-07    sort_lane-08
==========================  ==============  ==============
Setup slack, worst          +50.1 ps        +50.2 ps
Hold slack, worst           +12.9 ps        +15.0 ps
Scan-enable slew misses     189 pins (SS)   0
Mean clock latency (SS)     201.5 ps        201.9 ps
Clock skew                  34.4 ps         34.2 ps
IR drop, VDD / VSS          0.321 / 0.345%  0.321 / 0.345%
Power (workload, TT)        11.769 mW       11.770 mW
Placed cells                20,460          20,506
Wire length                 119,309 um      119,421 um
Router violations           0               0
==========================  ==============  ==============

The lane's own checks on the final netlist and database: ``make scan-shift``
passes all eight chains (407 to 417 flops), and ``make layout-figures``
gives 7.5% SLVT, spares at 2.97% of cell area within 30.0 um of every row
point, and 60.7% utilization.

4 Not checked
=============

The DRC deck ran on 36 of the die's 64 windows, and the markers in the 15
rules that stock blocks also break are not judged. The register file has
typical views only, so the paths and power that touch it are estimates.
Flat timing with the top has not run. A clean ``make`` rebuilds this lane's
tree and route with the hold repair of commit ``a0c2067``, so its layout
differs from this one.
.. image:: sort_lane-08.png
