.. ============================================================================
.. eco-route-probe.rst
.. Whether the detailed router keeps untouched wires
.. ============================================================================

==================================================
eco-route-probe: the router on a few changed nets
==================================================

1 Run
=====

The ECO stage's full patch rerouted the whole bank (level_bank-21), so the
router was probed on the lane's routed database of sort_lane-15 in a
session of its own (2 threads). The wires of 28 signal nets were removed,
the global route was rebuilt, and the guides of every other net were
cleared, so that only the 28 nets had guides:

.. code-block:: text

   read_db 5_route.odb                      (19,629 routed signal nets)
   odb::dbWire_destroy on 28 nets           (every 700th)
   global_route; clearGuides on all other nets
   detailed_route -droute_end_iter 8

2 Result
========

.. code-block:: text

   pass 0   107 violations   7 min 34 s
   pass 1     2 violations   7 min 16 s
   pass 2     1 violation
   pass 3     0 violations
   detailed_route took 1228 s
   untouched nets whose wires changed: 19601; chosen nets left unrouted: 0

The router worked through the whole die in each of its first passes and
rewrote the wires of 19,601 of the 19,601 untouched nets (their lengths
changed), although they had no guides. The full pass on the lane's own
route took 6 min 57 s, so the 28 nets cost as much as a reroute.
The lane's ECO stage of sort_lane-15 shows the same: it read 191,858
guides for 30 new cells and its first pass took 4 min 19 s.

3 Conclusion
============

This router does not patch a routed database: removing guides does not
keep the other wires. A full patch (new cells) on the bank therefore costs
a reroute of the whole bank, and a metal-only respin cannot rest on it.
The threshold-only patch, which changes no wire, stays the bank's and the
top's ECO. Nothing in the flow changed.
