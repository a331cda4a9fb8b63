.. ============================================================================
.. level_bank-23.rst
.. Bank rebuilt with the memory check derate
.. ============================================================================

=====================================================
level_bank-23: bank rebuilt with the memory check derate
=====================================================

1 Run
=====

The build folder was empty. The bank was rebuilt from synthesis with ``make
abstract gds LEVEL=level_bank FLOW_THREADS=7`` on the constraints of
``c521a1b`` (the memories' setup and hold checks at 55 ps) and the flow of
level_bank-20, and judged by ``signoff run signoff/level_bank.toml -j 4
--out build/signoff/level_bank-23`` (17 minutes).

A first global route stage with 20% slew and capacitance margins in
repair_design (``78039d9``) put 1,350 buffers in 685 nets and ended at
-412.4 ps, a BUFx3 driving 87.7 fF over ten crossbar loads; it was stopped
and the margins withdrawn (``9142985``). The stage then ended as below.

2 Stages
========

.. code-block:: text

   stage          setup      hold      cells    notes
   placement      -5.6 ps    -7.3 ps   29,657   as level_bank-20
   tree           -36.9 ps   -4.2 ps   33,486   as level_bank-20
   global route   -124.0 ps  -48.8 ps  34,859   0 overflows; level_bank-20 -61.5 / -1.3 ps
   detailed route 0 violations after 20 passes, 1 h 25 min on 7 threads
                  (32,409 after pass 0, 1,326 after pass 3, 246 after pass 4)
   ECO            threshold flavours only: -181.3 to -149.6 ps, 4,189 cells swapped,
                  SLVT 13.9%; hold -55.3 ps unchanged

The hold repair at the global route stage inserted 2 buffers and stopped
(RSZ-0064) at ``g_bank[9].u_slice.chip_enable_q/SI``: the pin's only
driver, ``g_bank[10].u_slice.data_q[10]``, also launches crossbar paths
with no setup slack, and repair buffers the whole net. ``4409288`` puts
delay cells in front of such a pin, which on this run's tree-stage
database took the pin from -48.8 to +10.2 ps with 7 cells (trial b2,
setup -82.3 ps); this run does not have it.

3 Sign-off
==========

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 1255 pins over; worst _23442_/B 0.5936 ns (at most 0.32)
                      fail capacitance/func/SS: 1 pins over; worst _32832_/Y 25.14 fF (at most 23.04)
   OPEN  slack        fail setup/func/SS: -0.14961 ns, g_lane[0].u_queue.entry_q[75]$_DFF_P_/QN to
                        g_bank[4].u_slice.data_q[39]$_DFF_P_/D; 79 of 13024 endpoints miss, by 2.327 ns in all
                      fail hold/func/FF: -0.05523 ns, g_bank[10].u_slice.data_q[10]$_DFF_P_/QN to
                        g_bank[9].u_slice.chip_enable_q$_DFF_P_/SI; 1 of 13024 endpoints miss
   OPEN  record       fail wire_length_um: 6.3259e+05, recorded as 6.5458e+05
   SIGNOFF OPEN level_bank (not signed off): 25 passed; open: slack, electrical, record

=====================================  ==============  ==============
Figure                                 level_bank-22   level_bank-23
=====================================  ==============  ==============
Setup at SS / TT / FF                  -37.9 / +43.4   -149.6 / +7.5
                                       / +75.8 ps      / +39.9 ps
Failing setup endpoints at SS          47              79 (TNS -2.327 ns)
Hold, worst                            -5.7 ps SS      -55.2 ps FF, -25.0 ps SS
Slew misses at SS                      1,305           1,255
Port buffers                           scan_in[9]      pass
IR drop                                0.345%          0.348%
Clock latency / skew / port skew       324.0 / 86.6    329.1 / 80.8 / 39.3 ps
                                       / 42.2 ps
SLVT share                             13.2%           13.9%
Cells                                  34,527          34,859
=====================================  ==============  ==============

Routing, LVS, DRC, clocks and IR drop pass. ``make scan-shift
layout-figures LEVEL=level_bank``: 10 of 10 chains shift, SLVT 13.9%,
spares 2.65% and 22.3 um, utilization 68.5%.

The worst path ends in an OAI21x1 that drives 31.5 fF to its data
register (slew 336 ps, 113 ps), after two rebuffered BUFx12f stages, and
the capture register's clock arrives 79 ps before the launching queue's
(280.4 against 359.5 ps): the crossbar's wires and the skew between the
lanes' queues and the slices, not the thresholds, set what is left.

4 Still open
============

Setup on 79 crossbar endpoints, the slew and capacitance misses, which need
new cells and therefore routing, and the SI hold miss, which the global
route stage of ``4409288`` mends in a rebuilt bank.
