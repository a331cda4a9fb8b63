.. ============================================================================
.. level_bank-27.rst
.. Bank from the tree stage with repeaters at the early registers
.. ============================================================================

=====================================================================
level_bank-27: early registers on repeaters, spare flops on leaves
=====================================================================

1 Run
=====

The bank was built again from the tree stage on level_bank-23's placement
with ``make gds abstract LEVEL=level_bank FLOW_THREADS=5`` on the tree
stage of ``c1a2b5e``: each of the four lane queues' ``head_valid``
registers takes a repeater of its own on the net above its leaf, and the
spare flops were taken off the clock before the tree and hung on the
nearest register leaf after it. The ECO stage stopped at a port on a
short path (``Empty command name``); with the port skip of ``dec8c30`` it
ran again on the routed database (``make ... -o
build/flow/level_bank/5_route.odb``). Sign-off: ``signoff run
signoff/level_bank.toml -j 5 --out build/signoff/level_bank-27``.

2 Results
=========

.. code-block:: text

   tree stage    setup -36.3 ps (TNS -430.1), hold -6.8 ps, 33,464 cells
                 (level_bank-26: -72.0 ps, -35.9 ps); 112 spare flops hung
   global route  0 overflows; after repair setup -31.8 ps (TNS -279.8),
                 hold +3.4 ps, 34,517 cells (level_bank-26: -113.9 ps)
   detailed route 0 violations at its end
   ECO           setup -125.5 to -92.5 ps (TNS -948.6), hold -2.5 to +0.1 ps,
                 3,099 cells one or two flavours faster, slew misses 1,272
                 to 1,210
   OPEN  slack        setup/func/SS -92.5 ps, entry_q[72] of lane 0's queue to
                      g_bank[4].u_slice.data_q[53]; 38 of 13,024 endpoints
   OPEN  clocks       slew 214.2 ps at TT at g_bank[9].u_slice.chip_enable_q,
                      6 of 5,731 pins; port skew 53.4 ps at one reset register
   OPEN  electrical   1,156 slew misses at SS, one capacitance miss (23.11 fF)
   SIGNOFF OPEN level_bank (not signed off): 24 passed; open: slack,
     clocks, electrical, record

IR drop 0.344%, clock latency 324.1 ps, skew 106.1 ps, power 107.1 mW,
wire 629,964 um, 34,517 cells, same LEF as level_bank-26.

3 Reading
=========

The repeaters at the early registers and the tree stage's other changes
took the global route stage from -113.9 to -31.8 ps, but the routed bank
read -125.5 ps before the ECO. On a sample of 843 nets (every 40th signal
net), the extraction of the routed bank read 1.35 times the wire
capacitance that the flow's placement estimate gives (1.46 on nets over
20 fF); on the routed top (obr_engine-27, 618 nets) the ratio is 1.20.
Repair before routing therefore sees too little load: the crossbar's
paths lose about 90 ps between the global route and the extraction, and
the same shortfall leaves over a thousand slew misses. The flow's wire
estimates need to carry that ratio before the bank is built again.

The clock slew misses sit on leaves that took spare flops: hung on the
nearest leaf, spare groups gathered there (as in sort_lane-17). The tree
stage of ``bcefc82`` leaves the spare flops to the tree builder again.
This run is not the bank of record; the top reads level_bank-26.
