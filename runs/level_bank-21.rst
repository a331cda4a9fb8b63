.. ============================================================================
.. level_bank-21.rst
.. ECO stage on level_bank-20's routed database
.. ============================================================================

=====================================================
level_bank-21: ECO stage on the routed bank
=====================================================

1 Run
=====

``make eco ECO=1 FLOW_THREADS=6`` from ``b8d95ca`` on a copy of
level_bank-20's routed database (``build/b2``). ``b8d95ca`` adds a port
buffer for a scan input that meets a flop's SI pin directly (scan_in[9] in
level_bank-20).

2 Repair
========

.. code-block:: text

   repair_design   282 slew and 3 capacitance violations, 316 buffers in 284 nets, 26 resized
   repair_timing   setup -100.711 ps (793 endpoints) -> -20.482 ps (13 endpoints, worst u_consumer.core_rst_n)
                   823 resized (307 up, 516 threshold swaps), 11 cloned, 61 pin swaps
   hold            -11.531 ps (scan_in[9] to g_lane[2].u_queue.entry_q[276]/SI) -> +8.923 ps, 198 buffers

These slacks are the repair's own, on the extracted parasitics of the
routed nets and wire-load estimates for new ones (EST-0027), not extracted
figures. Unlike level_bank-17, the incremental global route ended.

3 Detailed route
================

The router read 523,569 guides, the whole bank's, and rerouted it rather
than patching the changed nets:

.. code-block:: text

   pass   0       1       2       3      4      5      6      7      8      9      10     11     12     13   14   15
          48,755  13,759  11,430  7,985  6,530  5,722  5,083  4,710  4,276  3,869  3,115  2,263  1,315  887  583  416

level_bank-20's own route had 1,470 after pass 4 and 0 after pass 15. The
run was still in pass 16 when the session had to end, so it has no
database. The stage needs a router that keeps the untouched nets' wires
before it can serve a metal-only respin; that stays open.
