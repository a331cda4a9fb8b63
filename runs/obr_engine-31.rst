.. ============================================================================
.. obr_engine-31.rst
.. Top on the grid of 92ecc14, routed and signed off
.. ============================================================================

=====================================================================
obr_engine-31: the bank's grid halo restored, routed and signed off
=====================================================================

1 Run
=====

The top was built from synthesis in ``build/top32`` with ``make gds
LEVEL=obr_engine FLOW_ROOT=build/top32 FLOW_THREADS=7 BUILD_PARTITIONS=0``
(8 threads to the global route stage) on the grid of ``92ecc14`` (the
bank's grid halo back at 2 um, the lanes' at 0.5 um, M5 offset 0.780 um)
and the tree stage of ``62eee55``, with level_bank-26's and sort_lane-16's
views and GDS. A first tree stage stopped on a copy of ``flow/cts.tcl`` read
while that file was being rewritten (``Ambiguous command name "s"``) and was
run again. Sign-off: ``signoff run signoff/obr_engine.toml -D
top_flow=build/top32 -D bank_flow=build/top32 -D lane_flow=build/top32 --out
build/signoff/obr_engine-31 -j 7`` at ``1cf2f96``, and again with
``--out build/signoff/obr_engine-31b`` at ``6c58ef7``, once the routing and
DRC rows were gone from the pending list.

2 Results
=========

.. code-block:: text

   tree stage     setup -30.0 ps (TNS -334.8), hold -3.5 ps, 25,938 cells
                  (obr_engine-30's figures); 12 registers moved, 6 repeaters
   global route   0 overflows; repair found 684 slew misses and put 1,594
                  buffers in 349 nets; setup +10.5 ps, hold +15.1 ps, 27,588 cells
   detailed route 0 violations (62 minutes on 7 threads)
   ECO            setup -115.3 -> +10.6 ps, hold -8.4 -> +1.3 ps,
                  433 cells to other flavours (SL 243, L 183, R 7); 2 slew misses
   final          func +10.6 / +1.3 ps, shift +507.3 / -4.8 ps (the flow's
                  view with both corners loaded; sign-off, one corner at a
                  time, reads +1.3 ps at FF)

   signoff (31b)  SIGNOFF OPEN, 25 passed; open: ir, clocks, electrical,
                  levels, record
   signoff (31)   SIGNOFF FAIL, 23 passed; failed: routing, drc, on their
                  pending rows alone
     routing      passes: "nothing fails under the pending row
                  obr_engine:routing: remove the row"
     drc          passes on the 166 windows drawn: "nothing fails under the
                  pending row obr_engine:drc: remove the row"
     slack        30 of 30: setup +10.6 ps SS, hold +1.3 ps FF, shift +481.0 ps
     lvs          7 of 7
     ir           VDD passes; VSS 3.07% at u_bank (178.623, 108.825) (at most 2.5)
     clocks       port skew 51.2 ps at SS (at most 50), cons_req_addr[4] at
                  392.3 ps, mean 443.5 ps; 2 of 974 port registers over;
                  clock slew 51.9 ps
     electrical   2 pins over 320 ps: wire7237/A 0.853 ns (rec_ready[2] from
                  lane 2) and wire7244/A 0.569 ns (a 70 um net in the east
                  channel), at SS, TT and FF
     levels       level_bank-26 says FAIL
     record       the recorded figures are obr_engine-15's
   figures        power 161.7 mW, 27,588 cells, wire 400,207 um,
                  clock latency 443.5 ps, skew 120.5 ps

3 Reading
=========

The bank's 2 um grid halo clears the 42 V8.AUX.1 markers of obr_engine-30,
and the M6 stub of ``rec_data[308]`` at the bank's east edge is gone from
this route. With both pending rows removed the verdict is open on IR,
clocks, electrical, levels and record (31b). The VSS drop over the bank is
the same as in obr_engine-30 (3.03%): the grid over the bank did not change.
The nearest VSS bumps stand 23 and 30 um from the peak, the nearest VDD
bump 16 um, and Specification, Section 7.3 asks for M8 pairs every 5 um
over the bank, where the grid has them every 10.8 um. The two slew misses
are the same nets as in obr_engine-30.

Picture: ``runs/obr_engine-31.png`` (``make picture``).
