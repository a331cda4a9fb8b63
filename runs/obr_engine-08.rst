.. ============================================================================
.. obr_engine-08.rst
.. Top nets through the strips, chains per strip, clock root
.. ============================================================================

================================================================
obr_engine-08: top placed without bank crossings, tree at 441 ps
================================================================

1 Run
=====

The top was built from its synthesized netlist in its own folder
(``FLOW_ROOT=build/top11``, ``BUILD_PARTITIONS=0``) on the routed lane's
views of sort_lane-08 and the bank's tree-stage views, with
``make cts LEVEL=obr_engine``. For the figures before the change, the
unchanged flow of commit ``fa7f5f7`` placed the same netlist on the same
views (``build/top11/base_src``). The flow of this run differs in three
places, each taken from the paths and reports of obr_engine-06 and -07.

2 Diagnosis and fix
===================

**Nets across the bank.** In the unchanged placement the two chains of
obr_engine-06 were found again: ``u_lane1/rec_ready`` and
``u_lane1/book_freed`` feed the decoder's lane status registers, which the
placer puts in the south-east pocket under ``u_lane2`` with the lane choice
logic that reads them.

.. code-block:: text

   u_lane1/rec_ready -> wire2271 (108,128) wire2270 (110,111) wire2269 (110,94)
                     -> wire2268 (236,76) wire2267 (236,59) wire2266 (237,42) -> _21444_ (265,24)

Long-wire repair places its buffers on the straight line between the two
pins. Legalization moved the ones over the bank into whichever channel lay
nearer, three into the west channel and three into the east, so the middle
hop runs across the bank at mid-height, 70 um from either strip, where no
horizontal layer has capacity and the global router's search box reaches no
strip. Keeping the channel blockages through repair would not help,
because each buffer over the bank would then go to the nearest free row,
which alternates between the strips along the line. ``flow/place.tcl`` now
sources a level hook before repair, and the top's
``flow/levels/obr_engine/crossings.tcl`` gives each net that joins both
sides of the bank with a pin more than 20 um from either strip a repeater
at the foot of that pin's channel, in the strip nearer to the driver and
loads together. Repair then buffers a leg along the channel and a leg along
the strip. Nets held constant in the mode (``scan_en``) are left alone,
because scan stitching expects every SE pin on the port's own net. Six
repeaters went onto five nets.

**Scan hops between the strips.** Every chain of obr_engine-06 ran up from
the south edge through both strips, with six hops across the bank. The
stitcher now takes the edge of each port from ``scan_edges`` in the top's
``config.tcl``, gives each flop to the chains of the nearest edge, and pins
the ``reg_clk`` chain to bit 9. The north strip holds 3,776 of the 4,999
``core_clk`` flops and gets seven chains on the north edge. The south's
1,223 are 23 more than two chains take, and chains are cut at whole clock
leaves, so the south is filled to 97% and 59 flops join the north chains.

.. code-block:: text

   scan: 59 core_clk flops of the south edge join the chains of the north edge
   scan chain  0  core_clk  580 flops   1083.9 um
   scan chain  1  core_clk  584 flops   1393.0 um
   scan chain  2  core_clk  547 flops   1544.6 um
   ...
   scan chain  9  reg_clk    55 flops     86.1 um

No hop crosses the bank, but the 59 flops came from both south pockets,
and chains 2, 5 and 6 reach them through four hops of about 180 um beside
the bank.

**North trunk.** The north tree of obr_engine-07 reached its registers at
630 ps at SS through the port, three long-wire buffers that the tree
builder's clock net repair had added, three spine buffers and five tree
levels. The port alone took 103 ps, because the port's driver carried the
trunks and all five partition chains directly (29 fF, a 234 ps edge).

.. code-block:: text

   103.4  103.4 ^ core_clk (in)
    33.9  137.3 ^ wire2491/Y (BUFx6f_ASAP7_75t_SL)
    ...
    98.7  454.8 ^ clock_trunk_north/Y (BUFx16f_ASAP7_75t_L)
    57.4  629.1 ^ clkbuf_leaf_24_clock_trunk_north_net_regs/Y (BUFx8_ASAP7_75t_L)

The port now drives one root buffer beside its pin, and the spines are
built with the trunks, ahead of the tree, every 60 um along a path through
a channel rather than on the straight line. The partition pins were
measured one at a time on the bare port net, while the others still loaded
it, and ended 77 ps early (``u_lane0``) to 96 ps late (``u_lane3``). Each
partition pin now takes its first repeater before the mean is taken.

3 Figures
=========

The figures before and after are given in the following table. Timing is
at SS for setup and FF for hold, in func mode.

==================================  ===============  ===============
Figure                              unchanged flow   obr_engine-08
==================================  ===============  ===============
Placement setup WNS (ps)            -98.9            -90.5
Placement global-route overflow     704              0
Nets across the bank, detour 69 um  2                0
Tree-stage setup WNS (ps)           -64.1 (07)       -10.7
Tree-stage hold WNS (ps)            -52.0 (07)       +13.5
Hold cells                          780 (07)         730
Cells, taps excluded                22,106 (07)      21,817
North trunk at SS (ps)              528.2 (07)       440.6
South trunk at SS (ps)              527.6 (07)       446.1, 7 delay buffers
Scan hops across the bank           6 (06)           0
==================================  ===============  ===============

The placement overflows of the unchanged flow lie on M2 (212), M5 (298) and
M7 (194). The tree stage took 14.6 minutes and placement 10.

The figures above come from the first run of these changes. A later run
of the tree stage in the same folder gave setup -11.2 ps (TNS -74.8 ps),
hold +13.5 ps and 21,953 cells, with chains of 540 to 586 flops. Whether
the committed flow (``4a1f2b9``) rebuilds that run exactly was not
checked, and the lane's placement and tree stage rebuilt with it are
identical to sort_lane-10's.

4 Not checked
=============

The route stage's global route was run alone on the tree-stage database
and left 636 overflows (M4 216, M5 354, M7 54). Of these, 212 lie on one
net, ``u_lane3_clock22528``, whose repeater chain ran along the pin's
height across the bank, because the path chose the west channel and its
last leg was not checked against the partitions. Most of the rest lie in the
east channel, where the write buses of lanes 2 and 3 cross, since the
bank's pins for lane 2 stand beside lane 3 and the reverse (45 to 80 um
apart), and where about 150 decoder nets between the north-east and
south-east pockets run too. Both remain open, and a route stage with M3
at 0.05, M5 and M7 unadjusted and 50 passes had not finished its global
route at the end of this pass. No detailed route, final database or
sign-off was run.
