.. ============================================================================
.. level_bank-28.rst
.. The bank's own channel decode, with wire capacitance scaled by 1.35
.. ============================================================================

=====================================================================
level_bank-28: each slice decodes its channel grants; scaled estimates
=====================================================================

1 Run
=====

The bank was built from synthesis in ``build/bank28`` with ``make groute
LEVEL=level_bank FLOW_ROOT=build/bank28 FLOW_THREADS=7`` on a trial RTL in
which each slice decodes its own channel requests and grants
(``level_bank_channel_select``; the first half of ``runs/level_bank-29.patch``,
without the lane takes) and a trial flow: wire
capacitance of M2 to M7 and of the signal-wire estimate times 1.35
(``wire_cap_scale``), the reset port's 25 registers moved to its pin after
global placement (``pin_register_ports``), and setup from ``scan_in`` left
to shift mode. A first floorplan widened the core by 0.54 um and moved
578 of the 598 signal pins, and was stopped; the bank then kept
level_bank-26's outline and signal pins (``pin_freeze.tcl``), on which the
top is laid out. The scale and the trial RTL were not merged; the freeze,
the reset registers and the scan exception were (``e74d0ab``).

- a: scaled estimates from placement on.
- b: placement on the platform's figures, the scale from the tree stage on.

Bank bench on the RTL (``signoff run --only
lock,design,bench,coverage,mutants``): 15 of 15, lines and branches 100%,
mutants 100% and 95% (control), rebuild rate 3.127.

2 Results
=========

.. code-block:: text

                      a (scaled from placement)   b (scaled from the tree)
   synthesis          27,393 cells (26,791 before the change)
   floorplan          56.7% planned on the frozen outline (55.9% before)
   placement          -29.0 ps, 32,361 cells,         -31.4 ps, 31,054 cells,
                      67.6%, 20 overflows (estimate)  63.5%, 0 overflows
   tree stage         -44.2 ps (TNS -2,570.0),        -58.6 ps (TNS -1,311.9),
                      hold -17.8 ps, 35,982 cells     hold -21.8 ps, 35,786 cells
   first global       2,656 overflows after 30 extra  1,348 overflows after 30
   route              passes (27 min); stopped        extra passes; stopped

   level_bank-27's tree stage: -36.3 ps, 33,464 cells; its first global
   route cleared in 12 extra passes.

3 Reading
=========

At placement a reads -29.0 ps on the scaled estimate where the old
decode's tree stage read -73.7 ps on the same estimate
(rc-calibration-probe); the worst paths now start at the buffer's empty
flag and the dispatch register and pass through the arbiter's lane takes
before they cross the bank (a's tree stage: -41.5 ps from ``dispatch`` to
a slice's address register, 70 ps of it clock skew). That led to the
second half of the patch, which forms the lane takes in each slice too
(level_bank-29).

Repair on the scaled estimate buffers the whole bank: a's placement
left 32,361 cells against b's 31,054 on the platform's figures, and b's
tree stage added 4,700 cells where level_bank-27's added 3,800. Both first global routes overflow
in the centre spine (x 45 to 75 um, y 80 to 140 um), where the crossbar
meets the eight inner memories. level_bank-29 keeps the scale off
placement and the tree stage.
