.. ============================================================================
.. level_bank-14.rst
.. Bank without M5 regions: repaired on global-route parasitics
.. ============================================================================

=========================================================
level_bank-14: bank without M5 regions, router hot spots
=========================================================

1 Runs
======

Every run built the bank from synthesis in a folder of its own with ``make
route LEVEL=level_bank FLOW_THREADS=6`` or ``7``, each from a worktree at
a fixed commit.

=====  ==========  =================  ==================================================
Run    Commit      Folder             Change
=====  ==========  =================  ==================================================
a      ``c07386f`` ``build/flow``     M5 at 0 everywhere, no regions; M2 to M4 at
                                      0.25, 0.15, 0.05; repair on global-route
                                      parasitics
b      ``c07386f`` ``build/bankv2``   as a, with M2 to M4 at the common 0.30,
                                      0.20, 0.15 (uncommitted worktree change,
                                      committed as ``678cf20``)
c      ``678cf20`` ``build/bank3``    spines at 28, 44 and 28% of their width
d      ``d72b7de`` ``build/bank4``    memory clocks two ungated stages up;
                                      stopped in its global route, then
                                      continued as d2
d2     ``d72b7de`` ``build/bank4``    as d, with M2 to M4 at 0.40, 0.35 and 0.30
                                      (worktree change)
=====  ==========  =================  ==================================================

2 Global route and repair
=========================

Without the M5 regions the router's updates during repair ran through in
both runs a and b, where level_bank-13 had stopped with GRT-0228 every
time. Run a repaired its design (942 buffers), rerouted, repaired setup
to -13.7 ps on 11 endpoints and hold to +5.4 ps, and its final reroute kept
no overflow. Run b, with more room kept on M2 to M4, also cleared:

.. code-block:: text

   Total  2315577  1083961  46.81%  0 /  0 /  0      (run a, first route)
       final | ... |  -13.695 | ... | 11 | g_bank\[4\].u_slice.data_q\[53\]$_DFF_P_/D
       final | ... |   5.377 | ... | cons_entry_bank[1]$_DFF_P_/D
   Total  2227186  1095907  49.21%  0 /  0 /  0      (run b, first route)
   Total  2227186  1130032  50.74%  0 /  0 /  0      (run b, after repair)

Run b's repair ended at -41.9 ps of setup on 9 endpoints and -40.4 ps of
hold at the consumer's row register, whose input from ``cons_req_addr``
took three hold buffers and needed more.

After the final reroute, which follows the setup and hold repairs, the
global route's parasitics read the bank slower again, since no repair
follows that reroute:

.. code-block:: text

   setup_wns_slow  -147.1 ps  (TNS -2294.6)   hold -0.8 ps    34,380 cells   (run a)
   setup_wns_slow   -89.9 ps  (TNS -9660.7)   hold -39.1 ps   34,557 cells   (run b)

The worst paths run from a lane's skid queue entry (``g_lane[2].u_queue``)
through the crossbar's match and select to a slice's data register, with
a BUFx3 driving 55.6 fF at a fanout of 10 and a BUFx2 stage of 230.2 ps.
The route stage's ECO, which repairs on extracted parasitics, is meant to
take these.

3 Spine widths and memory clocks
================================

The rows of the bank after run a's repair were fullest in the outer
spines, measured in bins of 4 x 10 um: 75 to 90% in the east spine and 50
to 90% in the west, against 50 to 80% in the centre spine and 40 to 70% in
the north band. Run c gave the outer spines a larger share. Its global
route left 136 overflows, all where the narrower centre spine meets the
north band:

.. code-block:: text

   Total  2239065  1189985  53.15%  5 /  3 / 136          (run c, 30 passes)
   comment: capacity:23 usage:24 overflow:1
   bbox = (49.5900, 189.8100) - (50.1600, 190.3800)

The spines went back to 25, 50 and 25% (``511d767``). Of the 2,970 hold
cells after repair, about 1,550 fed the memory inputs (1,293 through the
pin flops' output inverters and 261 directly). Run d took the memory clock
pins one more ungated stage up the tree. The tree stage then had only 225
fewer cells and was worse on both sides, so the option was withdrawn
(``becbfd3``):

.. code-block:: text

   run a tree   setup -26.7 ps   hold -43.2 ps (TNS -80.0)     33,183 cells  5,075.9 um2
   run d tree   setup -39.4 ps   hold -31.1 ps (TNS -1805.3)   32,958 cells  5,052.7 um2

4 Detailed routing
==================

Run a's detailed route started at more violations than level_bank-13's
and was stopped after its second pass. Run b's, with the common room on
M2 to M4, came down faster after its fourth pass, on 7 threads at about 7
minutes a pass up to the tenth and 25 to 40 minutes a pass after it. Its
pass 17, which rips up more widely, went back up to 4,940, and the
run was still going when the stop came:

.. code-block:: text

   pass        0       1       2       3       4      5      6      7      8      9      10
   run a       45,859  29,960
   run b       45,542  25,376  26,898  12,984  8,734  6,873  6,035  5,255  4,780  4,251  3,046

   pass        11      12      13      14      15      16      17
   run b       2,261   1,855   1,593   1,436   1,219   1,126   4,940

The router's report after pass 4 (``route_drc.rpt-4.rpt``, 8,734
violations) places them, in bins of 4 x 10 um, in the centre spine
between 60 and 145 um of height and in the north band over the inner
columns (x 28 to 84 um, y 180 to 197 um), where the inner columns' read
return turns out of the centre spine. The outer spines, whose rows are the
fullest, hold almost none. End-of-line keep-out and shorts on M2 to M4
make most of them:

.. code-block:: text

   603 centre  Lef58EolKeepOut  M3        597 band  Lef58EolKeepOut  M2
   556 centre  Short            M3        590 band  Lef58EolKeepOut  M4
   540 centre  Lef58EolKeepOut  M2        556 band  Lef58EolKeepOut  M3

The crowding is in the wires, not in the cells, so run d2 kept more of M2
to M4 from the global router (0.40, 0.35 and 0.30), to push vertical
traffic from the centre spine's M3 onto M5 over the memories. Its global
route left 527 overflows, 347 of them on M5, in a band across the whole
block between 80 and 100 um of height:

.. code-block:: text

   M3   349392   264934   75.83%   0 /  2 /  98
   M5   597968   385390   64.45%   0 /  2 / 347
   Total  2036591  1140977  56.02%  3 /  6 / 527          (run d2, 30 passes)

5 Figures
=========

=================================  ==============  ==============  ==============
Figure                             level_bank-13c  Run a           Run b
=================================  ==============  ==============  ==============
Placement setup                    -7.8 ps         -7.8 ps         -7.8 ps
Tree stage setup / hold            -26.7 / -43.2   -26.7 / -43.2   -26.7 / -43.2 ps
Repair                             placement par.  global route    global route
Setup after the final reroute      -328.4 ps       -147.1 ps       -89.9 ps
Hold after the final reroute       -56.6 ps        -0.8 ps         -39.1 ps
Cells after repair                 33,358          34,380          34,557
Global route overflow              0               0               0
Detailed route                     5,052 (pass 8)  29,960 (pass 1) see below
=================================  ==============  ==============  ==============

The picture (``runs/level_bank-14.png``) is of run b's placement.

6 Probe
=======

A scratch session, not part of the flow, routed run b's tree-stage
database globally with M3 alone at 0.30. It left 121 overflows, 93 of them
on M5, so keeping M3 from the global router moves the centre spine's
vertical wires onto M5 over the memories, where they overflow at mid
height as in run d2:

.. code-block:: text

   M3   386064   284434   73.68%   0 /  1 /  21
   M5   597968   359580   60.13%   0 /  1 /  93
   Total  2183309  1128115  51.67%  2 /  4 / 121

7 Not checked
=============

Run b's detailed route was still running when this record was written, so
the bank has no routed database, router report, GDS, views or sign-off
run. Where the mid-height M5 overflow of runs d2 and the probe comes from
(the lanes' write buses enter the bank within 45 um of its mid height)
was not traced. The hold miss at the consumer's row register was not
looked into beyond its path.
