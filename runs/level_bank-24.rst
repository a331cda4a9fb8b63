.. ============================================================================
.. level_bank-24.rst
.. Bank routed from the hold-pin global route
.. ============================================================================

=================================================
level_bank-24: bank routed with the hold-pin step
=================================================

1 Run
=====

Trial b2 of level_bank-23 (the global route stage of ``4409288`` on
level_bank-23's tree-stage database, ``build/b2``) was routed, patched and
finished by its stage scripts in a session of their own (route, ECO and
final stage with ``FLOW_THREADS=6``, then the GDS by the Makefile's
commands), and judged by ``signoff run signoff/level_bank.toml -D
flow=build/b2 -j 5 --out build/signoff/level_bank-24``. Its views were
not written, and the top does not read this run.

2 Results
=========

.. code-block:: text

   detailed route  0 violations after 17 passes, 1 h 14 min on 6 threads
                   32,850 14,461 14,368 3,120 1,307 655 447 282 214 172 128 29 11 9 9 9 0
   ECO             threshold flavours only: -170.9 to -150.5 ps, 4,209 cells swapped,
                   SLVT 14.4%; hold +10.1 to +5.7 ps

   fail setup/func/SS: -0.15051 ns, g_lane[2].u_queue.head_valid$_DFF_P_/QN to
     g_bank[4].u_slice.data_q[39]$_DFF_P_/D; 194 of 13024 endpoints miss, by 5.303 ns in all
   fail slew/func/SS: 1095 pins over; worst _23442_/B 0.6163 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _32832_/Y 24.52 fF (at most 23.04)
   SIGNOFF OPEN level_bank (not signed off): 25 passed; open: slack, electrical, record

=====================================  ==============  ==============
Figure                                 level_bank-23   level_bank-24
=====================================  ==============  ==============
Setup at SS / TT / FF                  -149.6 / +7.5   -150.5 / +7.6
                                       / +39.9 ps      / +38.5 ps
Failing setup endpoints at SS          79, -2.327 ns   194, -5.303 ns
Hold, worst                            -55.2 ps FF     +5.7 ps
Slew misses at SS                      1,255           1,095
IR drop                                0.348%          0.348%
Clock latency / skew                   329.1 / 80.8    328.6 / 85.0 ps
Cells                                  34,859          34,866
=====================================  ==============  ==============

Routing, LVS, DRC, clocks, port buffers and IR drop pass. The seven delay
cells of the global route stage mend the SI pin's hold; setup and slew
stay where the crossbar's wires put them.
