.. ============================================================================
.. level_bank-07.rst
.. Bank tree with leaf-ordered chains, and its global route
.. ============================================================================

==================================================
level_bank-07: bank tree closer, global route full
==================================================

1 Runs
======

The bank was rebuilt from its floorplan four times on the RTL of commit
``09e7d8c``, each run changing one thing in its tree stage or grid. Every
global route below is a two-pass trial on the tree-stage database with the
route stage's layer adjustments (M2 0.30, M3 0.20, 0.15 above), which the
route stage itself then confirmed by failing to converge.

==============  ====================================================  ==============
Run             Change                                                Commit
==============  ====================================================  ==============
07a             chains stitched on the tree, flops of a leaf together ``563d0c7``
07b             SRAM clock pins two tree stages further up            dropped
07d             hold repair first with ``HB4xp67`` only               ``a0c2067``
08              core's M5 stripes kept over the SRAMs                 ``fcd1a49``
==============  ====================================================  ==============

2 Diagnosis
===========

**Hold cells.** Of the 7,104 hold buffers of level_bank-06, most stood on
the SRAM inputs, whose view asks 50 ps of hold at every corner while their
pin flops reach them through one inverter, and on scan hops between leaves.
Chains that keep a leaf's flops together cut the hops (07a, 6,450 buffers
in all), and a first hold pass with only the 30 ps delay cell cut the rest
(07d, 2,628 ``HB4xp67`` and 79 buffers). Taking the SRAM clock two stages
up the tree (07b) hung each SRAM on an upper tree net, whose load and wire
put registers 225 ps apart, so it was dropped.

**Global route.** With 33,179 cells the bank still needs 715,000 um of
wire, six times the lane's per cell. The overflow lies over the two inner
SRAM columns beside the centre spine, between 60 and 140 um in y, on M3 and
M5. The SRAMs block M1 to M4, so M5 is the only vertical layer over them,
and the denser M5 memory grid of ``563d0c7`` had taken part of it (07d);
restoring the core's stripes over the SRAMs (08) lowered the overflow from
43,984 to 34,520 but not near zero.

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow          (08, two passes)
   M2       294964    127527   43.23%      689
   M3       433827    326791   75.33%    14309
   M4       362396    137540   37.95%     2812
   M5       498747    309205   62.00%    14461
   M6       433998    193118   44.50%     2249

3 Figures
=========

The tree-stage figures of the runs are given in the following table (SS
setup, FF hold, placement parasitics).

===================  ==============  ==============  ==============
Figure               level_bank-06   07a             07d and 08
===================  ==============  ==============  ==============
Setup WNS            -65.1 ps        -33.3 ps        -27.2 ps
Hold WNS             -10.8 ps        -3.6 ps         -3.6 ps
Hold cells           7,104           6,450           2,707
Cells                37,942          36,922          33,179
Cell area            5,388.5 um2     5,290.9 um2     5,094.6 um2
Global overflow      converged at    not run         43,984 (07d)
                     M2 0.10, M3 0.05                34,520 (08)
===================  ==============  ==============  ==============

4 Next
======

The bank cannot be routed at its present floorplan. The centre spine
serves eight slices, whose logic and through-traffic spill over the inner
columns, and the overflow lies at the height of the lane pins, 52 to 142 um
on both side edges, where the lane words cross the SRAM columns on their way
to the centre spine. Of the gcells over the inner columns at that height,
2,692 overflow horizontally and 2,383 vertically. A floorplan with a spine beside every column, so that each column
faces logic of its own, and registering each slice's write data near its
column are the next steps. The specification's 56% starting utilization
leaves no room to widen the spines instead.

5 Not checked
=============

The bank has no detailed route, final database, GDS or sign-off run in
this pass.
