.. ============================================================================
.. sort_lane-07.rst
.. Lane rebuilt with the leaf-ordered chains and the denser memory grid
.. ============================================================================

=====================================================
sort_lane-07: lane rebuilt and signed off, FAIL
=====================================================

1 Run
=====

``make abstract gds LEVEL=sort_lane`` rebuilt the lane from its floorplan
with the flow of commit ``563d0c7``: scan chains stitched on the built tree
with the flops of each leaf kept together, a buffer at each ``scan_out``, a
tie cell for each spare cell, and M5 stripes every 1.8 um over the register
file tied up to the M6 straps. ``signoff run signoff/sort_lane.toml -j 4
--record`` then judged the routed lane.

.. code-block:: text

   Inserted 1058 hold buffers.                      (tree stage, 2,378 before)
   setup_wns_slow  57.0 ps   hold_wns  14.2 ps      (after the tree)
   setup_wns_slow  53.9 ps   hold_wns   6.4 ps      (global route, after repair)
   PASS  slack        36 of 36 items passed
   FAIL  electrical   7 of 14 items passed
   FAIL  ir           2 of 4 items passed
   SIGNOFF FAIL sort_lane (not signed off): 25 passed; failed: ir, electrical

2 Diagnosis
===========

**IR drop.** The register file's drop fell from 0.741% to 0.321% on VDD and
from 0.733% to 0.345% on VSS, inside the partition's 0.5%. The ``ir`` check
failed only because its two pending rows no longer matched a miss, and
they are removed.

**Scan output ports.** Each ``scan_out`` now has its buffer, and the pending
row is removed.

**Scan enable slew.** 189 SE pins read up to 0.445 ns of slew at SS against
Liberty's 0.32 ns. The repair on global-route parasitics gave each branch of
``scan_en`` one large buffer (``BUFx24``) for up to 162 SE pins within
13 x 17 um, which met the limit on estimated wires and missed it once
extracted. The spare-cell ties, the cause of the earlier slew row, pass.
The scripted ECO stage now runs ``repair_design`` on extracted parasitics
ahead of timing repair.

3 Figures
=========

The figures of the two sign-off runs are compared in the following table.

==========================  ==============  ==============
Figure                      sort_lane-06    sort_lane-07
==========================  ==============  ==============
Setup slack, worst          +41.7 ps        +50.1 ps
Hold slack, worst           +13.0 ps        +12.9 ps
Clock skew                  not recorded    34.4 ps
Port skew                   not recorded    18.0 ps
IR drop, VDD / VSS          0.741 / 0.733%  0.321 / 0.345%
Power (workload, TT)        11.771 mW       11.769 mW
Placed cells                21,317          20,460
Cell area                   2,941.5 um2     2,865.2 um2
Utilization                 62.2%           62.0%
Wire length                 116,490 um      119,309 um
Router violations           0               0
==========================  ==============  ==============

4 Not checked
=============

The DRC deck ran on 36 of the die's 64 windows, and 14,745 markers in 15
rules that stock blocks also break are not judged. The register file has
typical views only, so the paths and power that touch it are estimates. The
flow's own final summary read shift-mode setup at -2,875.9 ps because the
shift constraints were read over the functional ones in one session; read
alone they give +7,278.6 ps, and ``flow/final.tcl`` now times each mode in
its own session.

.. image:: sort_lane-07.png
