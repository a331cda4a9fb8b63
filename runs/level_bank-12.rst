.. ============================================================================
.. level_bank-12.rst
.. Bank rebuilt with its east pins facing lanes 2 and 3
.. ============================================================================

===============================================================
level_bank-12: east pins swapped, global route and repair split
===============================================================

1 Runs
======

``make gds abstract LEVEL=level_bank FLOW_THREADS=8`` built the bank from
synthesis in an empty folder (``build/flow``) at commit ``620bf1d``. That
commit swaps the east regions of the bank's pin plan, so that lane 2's
write port stands below the die's centre line and lane 3's above it, as
the lanes' own pins do at the top (obr_engine-09), and splits the route
stage in two: ``5_1_groute`` (global route and repair on its parasitics)
and ``5_route`` (fill and detailed routing, after a global route from
scratch where the incremental reroute after repair failed, as GRT-0228 did
in level_bank-11).

Run a used the route settings of level_bank-11 (M2 0.25, M3 0.15, M5 off
the memories, M6 0, 30 passes). Run b adds M4 at 0.05.

2 Diagnosis
===========

Run a's global route stopped the stage with 137 overflows. Of its 112
congested edges nearly all are horizontal, one or two tracks over, in the
north band where the centre spine meets it (x 40 to 80 um, y 160 to
195 um), as in level_bank-11's runs before M2 and M3 were eased:

.. code-block:: text

   Layer   Resource   Demand    Usage    Overflow        (run a, 30 passes, 35 min)
   M2       320747    147214   45.90%      11
   M3       462689    350632   75.78%      15
   M4       362396    141069   38.93%      44
   M5       543366    315904   58.14%      20
   M6       561807    216352   38.51%      47
   Total   2251005   1171171   52.03%     137    wirelength 774,934 um

M4 carries no cell pins and was 39% used, so run b keeps only 0.05 of it
for the detailed router (``flow/levels/level_bank/route_settings.tcl``).

3 Figures
=========

===============================  =====================================
Figure                           Value
===============================  =====================================
Placement setup (ideal clocks)   -59.6 ps, 29,783 cells, 61.2%
Tree stage setup / hold          -7.2 ps / -30.1 ps, 33,327 cells
Global route, run a              137 overflows after 30 passes
Global route, run b              93 overflows after 30 passes (33 min)
===============================  =====================================

4 Not checked
=============

Run b still stopped the stage:

.. code-block:: text

   Layer   Resource   Demand    Usage    Overflow        (run b, 30 passes, 33 min)
   M2       320747    143386   44.70%       6
   M3       462689    348518   75.32%      10
   M4       399598    145695   36.46%      27
   M5       543366    315707   58.10%      27
   M6       561807    213872   38.07%      23
   Total   2288207   1167178   51.01%      93    wirelength 770,936 um

Its 69 congested edges are still one or two tracks over, most at the same
neck (x 40 to 60 um, y 160 to 200 um), so more room on a layer moves the
overflow rather than clearing it: the next change belongs to the
placement of the north band's logic where the centre spine meets it. The
route settings of run b are kept, since they lowered the count from 137
to 93. Repair, detailed routing, the final database, GDS, views and
sign-off of the bank were not reached. Run b's stage script was edited
while the run was in its global route, so only its global-route figures
are used here.
