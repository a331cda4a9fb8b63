.. ============================================================================
.. obr_engine-14.rst
.. Top on the routed bank's views, first top GDS
.. ============================================================================

===================================================
obr_engine-14: top on level_bank-16, first top GDS
===================================================

1 Run
=====

The top was built in ``build/top21`` from the netlist of obr_engine-13
(same RTL and synthesis inputs, stamp unchanged) with ``make final gds
LEVEL=obr_engine BUILD_PARTITIONS=0 FLOW_THREADS=8 ROUTE_PASSES=26`` at
``67f842f``. Its partition views are those of sort_lane-13 and of the
routed level_bank-16, whose GDS lets the top stream a full layout. The
bank's pins are those of level_bank-14, as in obr_engine-12. After the
capped route the final stage and the stream ran without the ECO
(``ECO=0``, 6 threads), and the ECO stage ran on a copy in
``build/top21e`` with ``ECO_PASSES=20``.

2 Placement to global route
===========================

Placement and tree repeat obr_engine-12 run b to the picosecond, since the
top's flow is that of ``7f0ecf5`` and the bank's routed views change no
interface figure that these stages read:

.. code-block:: text

   placement     setup  -2.2 ps   hold -7.2 ps    19,292 cells
   tree          setup -14.2 ps   hold +7.5 ps    22,555 cells   u_bank insertion 321.3 ps
   global route  setup +10.9 ps   hold +14.7 ps   23,164 cells   4,004.8 um2   0 overflows

3 Detailed route
================

The router's counts per pass on 8 threads (3 h 6 min in all):

.. code-block:: text

   pass   0       1      2      3      4      8    12   16   17   20   24   25     26
          14,791  5,115  4,681  1,628  1,129  492  233  127  542  284  228  1,755  1,012

Pass 16 read 127 against 106 in obr_engine-12 run b, but from pass 17 on
the count did not come down as it did there (11 at pass 24), and the last
two passes raised it to 1,012. Every one of
them lies at 240 to 280 um, 0 to 20 um, in the south strip under the east
lanes, where the decoder cells moved south fill the rows to about 90%
(obr_engine-13). The spot is therefore the top's own, whichever bank pins
are read. The cap left the database at its worst late pass.

4 Final stage
=============

.. code-block:: text

   func_setup           -125.3 ps (TNS -711.0)
   func_hold            2.5 ps (TNS 0.0)
   shift_setup          534.4 ps (TNS 0.0)
   shift_hold           8.2 ps (TNS 0.0)
   router_violations    1012
   cells                23164    cell_area 4004.8 um2    slvt_share 4.5 %

``make layout-figures`` on this database: SLVT 4.5%, 114 spare groups with
3.57% of the cell area and no row point farther than 14.5 um from one,
utilization 13.9% of the whole core (the strips' share is held by
``check_floorplan``). The layout picture is ``runs/obr_engine-14.png``.
