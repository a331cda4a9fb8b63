.. ============================================================================
.. level_bank-15.rst
.. Bank with its read returns spread along the north edge
.. ============================================================================

===================================================
level_bank-15: read returns spread, global overflow
===================================================

1 Run
=====

The bank was built from synthesis in ``build/bank19`` with ``make route
LEVEL=level_bank FLOW_THREADS=8`` from a worktree at ``2552fa1``, and its
global route stage again at ``0bdc555``. The one change against
level_bank-14 run b is the pin placement of the north edge.

After pass 16 of level_bank-14 run b, 880 of the router's 1,126 violations
lay in the north band between 40 and 60 um, on the AO222 cells of the two
read-return muxes. The pin placer had put all 128 return pins
(``cons_rsp_data``, ``upd_rsp_data``) within 12.3 um at the centre of the
north edge, so the muxes' 2,048 inputs met there. The pins now stand bit by
bit across the core, each consumer bit beside the updater's, with the
updater's requests at the west end and the other north ports at the east
end (``e5889ca``, ``2552fa1``). At the first try the placer filled seven of
the returns' intervals with unconstrained pins:

.. code-block:: text

   [WARNING PPL-0102] Pin cons_rsp_data[25] is not placed in its constraint interval.
   [ERROR PPL-0107] Invalid pin placement.

2 Placement and tree
====================

The north band's cells spread along its width (``runs/level_bank-15.png``),
and the centre spine's rows came out emptier, 42 to 58% in bins of 20 x 4
um between 76 and 116 um of height, against 52 to 63% in run b.

.. code-block:: text

   placement   setup -1.1 ps    hold -7.3 ps    29,740 cells  4,629.5 um2  61.1%
   tree        setup -28.3 ps   hold -44.9 ps   33,337 cells  5,150.0 um2
   run b tree  setup -26.7 ps   hold -43.2 ps   33,183 cells  5,075.9 um2

3 Global route
==============

The first global route used more of every layer than run b's (wire length
752,286 um against 725,293 um) and left 19 overflows after its 30 passes:

.. code-block:: text

   M3   429941   313050   72.81%   0 /  1 /  1
   M5   597968   346186   57.89%   0 /  1 / 13
   Total  2227087  1139289  51.16%  1 /  4 / 19

They lay in four cells of 0.57 um at 92 to 94 um of height, beside the
pins of bank 6 and over bank 14. The stage then allowed a level to carry a
few overflows of its first route into repair, whose final reroute must
still clear them (``0bdc555``, 25 for the bank). Repair ran through, but
the final reroute did not clear them, nor did the route from scratch that
follows it, and the stage stopped:

.. code-block:: text

   final |  -59.549 | ... | 19 | g_bank\[4\].u_slice.data_q\[53\]$_DFF_P_/D   (setup repair)
   final |    8.590 | ... | cons_lane_bank[1]$_DFF_P_/D                        (hold repair)
   Total  2227087  1176295  52.82%  0 /  2 / 16      (final incremental reroute)
   M5   597968   351218   58.74%   0 /  1 / 19
   Total  2226667  1159670  52.08%  1 /  2 / 22      (route from scratch)
   Error: groute.tcl, 173 global route after repair left 22 overflows

The last 22 are vertical, in the centre spine at 93.5 to 94.0 um between
49.0 and 63.3 um, just above the gap between the first and second memory
rows. The nets that they name are the crossbar's select and data nets (76
of 96 unnamed, 17 ``data_next`` of banks 0, 5, 6 and 9) and three of bank
6's read data. This is the band at mid height where runs d2 and the probe
of level_bank-14 overflowed on M5: the lanes' write buses enter within 45
um of the bank's mid height, and the crossbar's wires fan out vertically
from there to every slice, so the spines' vertical demand peaks at the
middle memory gap.

4 Figures
=========

=================================  ==============  ==============
Figure                             level_bank-14b  level_bank-15
=================================  ==============  ==============
Placement setup                    -7.8 ps         -1.1 ps
Tree stage setup / hold            -26.7 / -43.2   -28.3 / -44.9 ps
First global route                 0 overflows     19 overflows
Setup after repair                 -41.9 ps        -59.5 ps
After the final reroute            0 overflows     22 overflows
=================================  ==============  ==============

5 Not checked
=============

No detailed route was run, because the global route did not clear. Whether
the spread returns relieve the north band in the detailed router is
therefore not known. The early views of this run's tree stage were
written for the top (obr_engine-13).
