.. ============================================================================
.. level_bank-13.rst
.. Bank with a 16 um north band, repaired on placement parasitics and routed
.. ============================================================================

===============================================================
level_bank-13: 16 um north band, repair on placement parasitics
===============================================================

1 Runs
======

Every run built the bank from synthesis in its own folder
(``build/bank16``, the 20 um variant in a folder of its own) on a machine
whose build cache was empty.

=====  ==========  ===========================================================
Run    Commit      Change
=====  ==========  ===========================================================
a      ``fc76979`` north band 10 -> 16 um; repair inside the router's
                   incremental mode (``groute.tcl`` of ``7a6447d``)
b      ``b975b2c`` repairs outside the incremental mode
c      ``1741b47`` repairs on placement parasitics, M5 0.10 in the spines
=====  ==========  ===========================================================

A variant with a 20 um band was built to its tree stage beside run a and
stopped once the 16 um band had cleared the global route.

2 Diagnosis
===========

In level_bank-12 the global route was one or two tracks short where the
inner columns' read return turns out of the centre spine into the north
band. The band was 10 um tall, and over the memories only M6 runs
horizontally, so the band holds nearly all of the bank's horizontal
tracks at that height. At 16 um the same flow cleared it, and the
placement came out faster, since the band's logic was no longer packed:

.. code-block:: text

   Total  2258137  1103867  48.88%  0 /  0 /  0       (run a, 30 passes)
   [INFO GRT-0018] Total wirelength: 732320 um

The router's update during repair then failed at every try. In run a it
stopped inside the incremental mode in design repair's first pass, and
repair went on on placement parasitics. In run b, with the repairs
outside that mode, it stopped in design repair as well, so the update of
the parasitics itself fails on this block:

.. code-block:: text

   worst slack max -406.5                              (run b, before repair)
   worst slack min -55.5
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (12, 87) usage=65535 limit=3300
   incremental routing failed in the design step: GRT-0228

Run a's from-scratch reroute of the repaired placement left 29 overflows
on M5 alone (most 2 tracks), at the corner of a column's pin edge beside
the centre spine (49.0, 92.9 um). Run c repairs on placement parasitics
from the start, and keeps 0.10 of M5 in the spines:

.. code-block:: text

   Total  2259645  1108952  49.08%  0 /  0 /  0       (run c, route stage reroute, 13 min 22 s)

On the reroute's parasitics, though, the repaired bank is far from
timing:

.. code-block:: text

   setup_wns_slow       -328.4 ps   (TNS -117714.0 ps)
   hold_wns             -56.6 ps    (TNS -8187.3 ps)

The worst paths run from a lane's skid queue head (west spine) through
the slices' write-data select to a slice's data register in another
column. Their nets span a column's height and cross a memory pair, and a
single buffer there drives 26 to 30 fF (258.7 ps and 172.3 ps stages,
329 ps of slew). Placement parasitics, on which run c's repair judged the
same paths at -4.8 ps, take the Steiner length at the average layer's
resistance and see none of this.

3 Figures
=========

=================================  ==============  ==============
Figure                             level_bank-12   level_bank-13
=================================  ==============  ==============
Die                                120.91 x 194.40 117.34 x 200.34 um
Placement setup                    -59.6 ps        -7.8 ps
Placed cells, utilization          29,783, 61.2%   29,562, 60.4%
Tree stage setup / hold            -7.2 / -30.1    -26.7 / -43.2 ps
Global route overflow              93 (run b)      0
Repair (placement parasitics)      not reached     -4.8 / +6.8 ps, 33,358 cells
Reroute overflow, run c            not reached     0
Reroute parasitics setup / hold    not reached     -328.4 / -56.6 ps
=================================  ==============  ==============

The 20 um variant placed at -27.3 ps (61.6%, 115.02 x 204.39 um).

4 Detailed routing
==================

``make route LEVEL=level_bank FLOW_ROOT=build/bank16 FLOW_THREADS=8``
(run c) routed the repaired placement again from scratch and then started
the detailed router. Its violation count fell slowly, by 5 to 7% an
iteration after the fourth, at about 10 minutes an iteration:

.. code-block:: text

   iteration   0       1       2       3       4      5      6      7      8
   violations  38,535  21,062  21,728  10,031  7,247  6,037  5,737  5,418  5,052

   Viol/Layer    M2    V2    M3    V3    M4    V4    M5                (iteration 8)
   Short        617    51   362     7   321    12    81
   eolKeepOut   741     0   524     0   747     0   191
   EOL          190     0   151     0   118     0    36

The run was stopped in its tenth iteration after 100 minutes, as it was
not converging, so no routed database, router report or GDS exists. The
violations are shorts and end-of-line spacing on M2 to M4, the layers of
the cell pins and of the memories' M4 pins, spread over the block rather
than on one spot.

5 Probe without M5 region adjustments
=====================================

Only the bank sets its M5 adjustment by region (kept in the spines,
none over the memories), and only the bank's router update failed outside
the incremental mode. A scratch session, not part of the flow, read run
c's tree-stage database, dropped the regions, set M5's adjustment to 0
everywhere, routed and repaired on the global route's parasitics:

.. code-block:: text

   Total  2315577  1084439  46.83%  0 /  0 /  0        (30 passes, 6 min 13 s)
   worst slack max -392.4
   worst slack min -80.3
   [INFO RSZ-0038] Inserted 969 buffers in 492 nets.
   PROBE repair_design passed
   worst slack max -418.1
          0* | ... | -418.069 | -9797.9 | -91999.8 | 1213 | g_bank\[11\].u_slice.data_q\[15\]

   PROBE repair_timing passed
       final | 140 | 1144 | 107 | 1 | 68 | +0.0% | -6.955 | -26.6 | -13.8 | 7 | g_bank\[4\].u_slice.data_q\[53\]$
   worst slack max -7.0
   worst slack min -80.3

Design repair, which had stopped with GRT-0228 in run b, ran through, the
global route took a third of run a's time, and setup repair on the global
route's parasitics took the bank from -418.1 ps to -7.0 ps in about 30
minutes, also without a router error. Hold repair was not part of the
probe (-80.3 ps), and the probe wrote no database.

6 Not checked
=============

Where the router's violations lie was not mapped, since the router
writes its report only at its end. The probe suggests but does not prove
that the region adjustments cause the router's wrapped count, and the
flow still uses them, so the flow's repair of the bank stays on placement
parasitics and the -328.4 ps on the reroute's parasitics were not
repaired. Whether the probe's global route with M5 at 0 everywhere leaves
the detailed router enough room over the spines was not tried. The bank's final database, GDS, views and
sign-off were not reached.
