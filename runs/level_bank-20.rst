.. ============================================================================
.. level_bank-20.rst
.. Bank with a wider centre spine and the spread read returns
.. ============================================================================

=========================================================
level_bank-20: wider centre spine, global route clears
=========================================================

1 Run
=====

The build folder was empty. The bank was synthesised once, and two
floorplans were built from it side by side:

- run a (``build/flow``, 6 threads): the flow of ``d8fc6ad``, whose pins
  spread the read returns along the north edge (as level_bank-15);
- run b (``build/b1``, 5 threads): the same with the spine shares 0.22,
  0.56 and 0.22 of the spine width instead of 0.25, 0.5 and 0.25
  (``29028ac``).

The centre spine serves the pins of eight memories and the crossbar, the
outer spines four memories each. Of the 32.3 um of spine width, the centre
spine now takes 18.1 um (was 16.2) and each outer spine 7.1 um (was 8.1).
Run a repeated level_bank-15 (placement setup -1.1 ps, 29,754 cells), and
its first global route was still removing overflow in its 21st extra pass
when it was stopped in favour of run b.

2 Placement, tree and global route of run b
===========================================

.. code-block:: text

   stage          setup      hold      cells    notes
   placement      -5.6 ps    -7.3 ps   29,657   60.7% utilization, 0 estimated overflows
   tree           -36.9 ps   -4.0 ps   33,271
   global route   -61.5 ps   -1.3 ps   34,527   0 overflows after repair

   first global route   0 overflows after 11 extra passes (level_bank-15: 19 after 30)
   M3 69.5%  M5 56.1%  total 48.8% of the derated resources after the final reroute

The repair ran on the global route's parasitics and its final incremental
reroute also left no overflow, so the detailed router receives a clean
global route with the spread read returns for the first time.

3 Detailed route
================

``make route LEVEL=level_bank FLOW_THREADS=7 ROUTE_PASSES=20`` ran on that
global route. The router's counts per pass, against level_bank-19 (the
narrower spine on level_bank-15's overflowing global route):

.. code-block:: text

   pass            0       1       2       3      4      5    6    7    8    9    10   11  12  13  14
   level_bank-20   32,134  14,740  14,589  3,358  1,470  795  474  315  210  201  75   42  12  12  0
   level_bank-19   41,134  18,952  5,734   3,274  2,472  2,038  1,648  1,265  (capped at 8)

The route ended with no violation after 15 passes, in 2 h 45 min on 7
threads; the first three passes took about 30 minutes each. After pass 4
the 1,470 violations still lay in the centre spine at the gaps between the
memory rows (``route_drc.rpt-4.rpt``: 354 at 60 to 70 um by 120 to 140 um,
537 at 50 to 70 um by 80 to 100 um), as in level_bank-19, but the router
then cleared them. This is the bank's first routed database without
violations.

4 Final stage, GDS and views
============================

``make gds abstract LEVEL=level_bank ECO=0 FLOW_THREADS=7`` took the routed
database through the final stage without the ECO, to GDS and the views of
three corners (one session each). The layout picture is
``runs/level_bank-20.png``.

.. code-block:: text

   func_setup           -125.3 ps (TNS -29217.8)
   func_hold            -5.8 ps (TNS -5.8)
   shift_setup          7230.3 ps (TNS 0.0)
   shift_hold           7.9 ps (TNS 0.0)
   router_violations    0
   cells                34527    cell_area 5274.8 um2    slvt_share 6.2 %

``make scan-shift layout-figures LEVEL=level_bank``: 10 of 10 chains shift
(554 to 576 flops), SLVT 6.2%, spares 2.66% of area with every row point
within 22.4 um, utilization 68.1%.

5 Sign-off run
==============

``signoff run signoff/level_bank.toml -D flow=build/b1 --out
build/signoff/level_bank-20 -j 8`` (15 minutes) ended ``SIGNOFF FAIL``
with 20 checks passed. Routing, DRC, LVS, IR drop and clocks failed only
because their rows in ``signoff/pending`` no longer named a miss:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row level_bank:lvs: remove the row
   FAIL  ir           2 of 3 items passed
           drop/VDD pass 0.32629 % (at most 0.5), 2.28 mV at clkbuf_leaf_98_core_clk (113.022, 135.27)
           drop/VSS pass 0.34429 % (at most 0.5), 2.41 mV at clkbuf_leaf_114_core_clk (112.158, 76.68)
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.12527 ns, g_lane[2].u_queue.entry_q[73]$_DFF_P_/QN to
                g_bank[7].u_slice.data_q[11]$_DFF_P_/D; 768 of 13024 endpoints miss
           fail hold/func/SS: -0.005834 ns, scan_in[9] to g_lane[2].u_queue.entry_q[276]$_DFF_P_/SI
   OPEN  electrical   0 of 13 items passed
           fail slew/func/SS: 1425 pins over; worst _35516_/C2 0.7159 ns (at most 0.32)
           fail port_buffers: scan_in[9]
   OPEN  record       hold_slack_ns and wire_length_um differ from level_bank-16's record

Those five rows were removed and the other bank rows brought to this run,
and the run was repeated (``--out build/signoff/level_bank-20b``, below).

=====================================  ==============  ==============
Check                                  level_bank-19   level_bank-20
=====================================  ==============  ==============
Router violations                      1,265           0
LVS                                    114 shorts      pass
DRC                                    62 markers      pass
IR drop VDD / VSS                      0.67% / 0.69%   0.326% / 0.344%
Clocks (port skew)                     56.9 ps         pass
Setup at SS                            -328.1 ps       -125.3 ps (768 endpoints)
Hold                                   -22.9 ps FF     -5.8 ps SS, one scan input
Slew misses at SS                      1,234           1,425
=====================================  ==============  ==============

6 Still open
============

The crossbar's setup (-61.5 ps at global route, -125.3 ps extracted) and
the slew misses, which the ECO stage repairs on a routed database; that
stage was not run, since on level_bank-16 and -18 its incremental global
route and its router did not finish. scan_in[9] needs a port buffer. The
record check compares against level_bank-16, which stays the recorded run
until a run signs off.

7 Sign-off run with the pending rows brought up to date
=======================================================

``signoff run signoff/level_bank.toml -D flow=build/b1 --out
build/signoff/level_bank-20b -j 8`` (15 minutes), with only the slack,
electrical and record rows left for the bank in ``signoff/pending``:

LVS, DRC, routing, IR drop and clocks now pass with the rest:

.. code-block:: text

   SIGNOFF OPEN level_bank (not signed off): 25 passed; open: slack, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

The bank is therefore held back only by the three open rows of section 6.
