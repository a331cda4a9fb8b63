.. ============================================================================
.. sort_lane-13.rst
.. Lane rebuilt with the current route stage and signed off
.. ============================================================================

=====================================================
sort_lane-13: lane on the current route stage
=====================================================

1 Run
=====

The lane's views had last been built at ``7a6447d`` (sort_lane-12), ahead
of the route stage's later changes (repairs outside the router's
incremental mode, ``b975b2c``; a from-scratch reroute after leftover
overflow, ``1741b47``; the router's violation reports every fourth pass,
``c07386f``). ``make gds abstract LEVEL=sort_lane FLOW_THREADS=4`` rebuilt
it at ``1cba4e5`` from its tree-stage database, whose inputs had not
changed, and ``signoff run signoff/sort_lane.toml -j 3 --out
build/signoff/sort_lane13`` judged it. These are the views that the top
reads.

2 Results
=========

The repairs on global-route parasitics outside the incremental mode leave
the lane 1.3 ps faster at sign-off and otherwise unchanged. The ECO stage
added 36 cells and cleared 108 slew misses, with one router run and no
violations.

=========================  ==============  ==============
Figure                     sort_lane-12    sort_lane-13
=========================  ==============  ==============
Final report setup / hold  +49.2 / +15.0   +49.2 / +15.0 ps
Sign-off setup / hold      +47.8 / +15.0   +49.1 / +15.0 ps
Cells                      20,506          20,506
Router violations          0               0
Verdict                    SIGNOFF PASS    SIGNOFF PASS, 28 passed
=========================  ==============  ==============

.. code-block:: text

   PASS  slack        36 of 36 items passed, 303 s
   PASS  ir           2 of 2 items passed, 717 s
   PASS  drc          3 of 3 items passed, 909 s
   figures: ... cell_area_um2=2869.3 wire_length_um=1.1958e+05 power_mw=11.773
            setup_slack_ns=0.049133 hold_slack_ns=0.015008 timed_endpoints=14140
   SIGNOFF PASS sort_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

3 Not checked
=============

A second sign-off run with ``--record`` (``--out build/signoff/sort_lane13r``)
gave the same figures and wrote them to ``runs/signoff.csv``. The lane's
insertion delay was not measured again. The tree stage's option for
memory clock stages (``d72b7de``) came later; the lane keeps its default of
one stage, so its database would not change, but the lane was not rebuilt
with it.
