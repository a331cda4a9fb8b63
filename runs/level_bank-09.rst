.. ============================================================================
.. level_bank-09.rst
.. Bank select logic fenced into crossbar bands
.. ============================================================================

=================================================
level_bank-09: crossbar bands, global route worse
=================================================

1 Run
=====

``make cts LEVEL=level_bank FLOW_ROOT=build/bank09`` at commit ``75a0911``
placed the bank with each slice's write-data and address select logic
fenced into a band at the height of the lane pins, one band for each spine
(``flow/levels/level_bank/regions.tcl``, exclusive regions at 70% density).
The run was stopped at the tree stage once placement had been judged. The
global routes below use the route stage's layer adjustments on the placed
databases, in two passes of ten extra iterations.

2 Diagnosis
===========

A cut-line count on the globally placed database of level_bank-08 gave
about 2,400 nets across the bank's horizontal centre line, against some
2,500 vertical tracks after the adjustments. Each slice picks its word from
eight channels of 72 bits that reach all sixteen slices, so every spine
carries the channels over its full height. The bands were meant to keep
the channels at mid height and send only each slice's 72 selected bits up
or down to its pin flops.

The select logic is large, 8,480 cells and 1,005 um2 (525 cells a slice),
and the bands took it, but the count across the centre line did not fall
(2,387 against 2,342), and the channels then had to cross both SRAM pairs
inside the bands' 52 um, where M6 is the only horizontal layer. The nets
across the west pair rose from about 1,400 to 1,557 at every x.

.. code-block:: text

   Layer   Resource   Demand   Overflow    (3_place, route adjustments)
   M2       295599    146641      2969
   M3       433827    320267     12513
   M4       362396    186964     22564
   M5       498747    301594     12652
   M6       433998    221120      4579
   Total                          55277    wirelength 785,202 um

The same global route on level_bank-08's placed database left 814
overflows (712,019 um). The bands were dropped.

3 Figures
=========

The figures of the two placements are given in the following table (SS,
placement parasitics, ideal clocks).

=====================  ===============  ================
Figure                 level_bank-08    level_bank-09
=====================  ===============  ================
Setup WNS              -41.7 ps         -10.3 ps
Cells                  29,593           29,570
Utilization            60.7%            60.3%
Overflow, no adjust.   0                18,007
Overflow, adjusted     814              55,277
=====================  ===============  ================

4 Not checked
=============

The bands' tree stage, routing and timing after the tree were not run.
