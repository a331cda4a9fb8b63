.. ============================================================================
.. obr_engine-11.rst
.. Top on the 200 um bank: south strip widened, routed
.. ============================================================================

==================================================================
obr_engine-11: top on the 200 um bank, south strip widened, routed
==================================================================

1 Runs
======

Every run built the top from synthesis in ``build/top16`` with ``make
groute LEVEL=obr_engine FLOW_ROOT=build/top16 BUILD_PARTITIONS=0
FLOW_THREADS=6``, on the routed lane's views (sort_lane-12) and early
views of level_bank-13's tree stage, whose die is 117.34 x 200.34 um.

=====  ==========  ===========================================================
Run    Commit      Change
=====  ==========  ===========================================================
a      ``b975b2c`` first top on the 200 um bank
b      ``1741b47`` routability-driven global placement
c      ``a83ed50`` south strip 38% of the strip rows, routability off
=====  ==========  ===========================================================

Run c then went on through ``make route`` and ``make eco``.

2 Diagnosis
===========

With the taller bank the top's outline grew to 354.62 x 222.75 um, and
run a's global route, which had cleared in obr_engine-10, stopped:

.. code-block:: text

   Total  6092345  452920  7.43%  8 /  8 / 195          (run a, 50 passes)

Of the 105 congested edges reported, all lie at x 220 to 240 um and
y 0 to 20 um, that is in the 7 um south strip under the bank's
south-east corner, beside the pocket below lane 2 where the placer
packed the south logic. The bank's ten scan outputs stand at that corner,
and the south clock trunk, the clock root and the decoder's beat load
pass there. Every east-west route along the south edge must pass under
the bank in that strip, since the bank blocks M1 to M6 and M7 runs
vertically. Routability-driven placement (run b) only lowered the count
to 167 and cost 32 ps at the tree stage. Run c gives the south strip 38%
of the strip rows (8.10 um south, 12.15 um north):

.. code-block:: text

   top outline 354.62 x 222.75 um, aspect 1.59, strips 8.10 south and 12.15 north
   Total  6093214  446264  7.32%  0 /  0 /  0          (run c, 51 s)

The repairs, now outside the router's incremental mode (obr_engine-10),
ran to the end, and the final reroute kept no overflow:

.. code-block:: text

   worst slack max -55.2
   [INFO RSZ-0038] Inserted 596 buffers in 136 nets.
       final | ... | -40.747 | ... | 17 | rec_valid\[1\]$_DFF_P_/D
       final | ... |  15.025 | ... | rec_data[336]$_DFF_P_/D          (hold)
   Total  6093214  457225  7.50%  0 /  0 /  0

The worst paths run from the decoder's beat register to the lanes'
record-valid registers. At the tree stage of run a the launching register
was clocked 130 ps after the capturing one: both hang on the south trunk,
but the decoder's flops sit behind cloned clock gates on a leaf buffer
of 120.6 ps, while the record-valid registers take the trunk's register
branch.

3 Figures
=========

==========================  ===============  ===============  ===============
Figure                      Run a            Run b            Run c
==========================  ===============  ===============  ===============
Placement setup             -77.1 ps         -68.5 ps         -61.0 ps
Tree stage setup / hold     -71.8 / -8.8     -104.2 / -5.4    -16.8 / -1.3 ps
Global route overflow       195              167              0
Setup after repair          not reached      not reached      -40.7 ps, 17 endpoints
Hold after repair           not reached      not reached      +15.0 ps
Cells after repair                                            22,839
Detailed route                                                0 violations, 26 min 40 s
==========================  ===============  ===============  ===============

4 Extraction and ECO
====================

``make eco`` (run c) extracted the routed top and found it far slower
than the global route's estimate, then made it worse:

.. code-block:: text

   setup_before         -161.3 ps (TNS -8488.4)
   hold_before          5.3 ps (TNS 0.0)
   slew_misses_before   263
   setup_after          -203.9 ps (TNS -14297.3)
   slew_misses_after    110
   cells_added          142
   nets_rerouted        23380
   router_violations    3065
   router_runs          3
   eco_minutes          41.5
   Error: eco.tcl, 229 ECO left 3065 router violations (eco_drc.rpt) and failing paths (eco_report.txt), database kept as 5_2_eco_failed.odb

The patch's first two router runs stopped on pins without an access point
(DRT-1231, on scan-enable pins of the stall buffer's flops that the patch
had not touched), so the third routed every signal net afresh from its
guides and ended with 3,065 violations on M2 to M4. The final stage was
then built from the routed database without the patch (``make final
ECO=0``).

5 Final database
================

``make final ECO=0 LEVEL=obr_engine FLOW_ROOT=build/top16`` wrote the
final database, netlist and SPEF from the routed database (0 router
violations). Its report, on the extracted parasitics:

.. code-block:: text

   func_setup           -161.3 ps (TNS -8488.4)
   func_hold            5.3 ps (TNS 0.0)
   shift_setup          -1694.2 ps (TNS -2964.2)
   shift_hold           5.3 ps (TNS 0.0)
   router_violations    0
   cells                22839

The worst functional path is still the decoder's beat register to the
lanes' record-valid registers. Extracted, its long nets are far slower
than the global route's estimate (a BUFx16f stage of 148.3 ps, a BUFx3
stage of 110.7 ps on 2.4 fF, a BUFx16f stage of 104.5 ps), and the launch
clock is 68 ps later than the capture clock. The shift-mode figure is the
flow's own report of ``scan_in[9]``, which feeds the ``reg_clk`` chain but
whose input delay of 2 ns is set against ``core_clk``, so the crossing
bound of 1 ns reads it 1.7 ns short. That is a constraint to correct in
the flow's shift SDC.

6 Not checked
=============

The top's GDS was not streamed, since it merges the bank's GDS, which
does not exist yet, and sign-off did not run on the top. The top ran on
the bank's early views, whose timing will change with the routed bank.
The layout picture (``runs/obr_engine-11.png``) is of the final DEF.
