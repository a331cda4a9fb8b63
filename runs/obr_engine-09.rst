.. ============================================================================
.. obr_engine-09.rst
.. Top global route without overflow after the bank's east pins were swapped
.. ============================================================================

=====================================================================
obr_engine-09: the top's global route converges with the lanes' buses
=====================================================================

1 Run
=====

The top was built from synthesis in its own folder (``FLOW_ROOT=build/top``,
``BUILD_PARTITIONS=0``) with ``make groute LEVEL=obr_engine
FLOW_THREADS=4`` at commit ``620bf1d``. Its partition views were early
views (``make early-views``) written from the tree-stage databases of
sort_lane-11 and level_bank-12, so its clock targets rest on placement
parasitics of the partitions and are estimates: the lane's early view
gives an insertion of 159.9 ps, where the routed lane of sort_lane-10 gave
209.8 ps at sign-off.

2 Diagnosis and fix
===================

In obr_engine-08 the route stage's global route left 636 overflows, most
of them in the east channel. The lanes' pins face the bank beside the
die's centre line in every orientation: lane 2 (south-east, R180) has its
pins just below the line and lane 3 (north-east, MY) just above it. The
bank's pin plan put lane 2's write port above the centre line and lane 3's
below it, so the two 79-bit write buses crossed each other in the 9.9 um
east channel. On the west side the plan already matched (lane 0 below,
lane 1 above). Commit ``620bf1d`` swaps the two east regions of the bank's
pin plan; the bank was rebuilt with it (level_bank-12).

The partition clock chains were checked on the tree-stage database: every
lane's repeaters stand in the channel beside its own pin (u_lane3 at x =
238.4 um, east channel, lane 3 from x = 243.3 um), and none crosses the
bank.

3 Figures
=========

=================================  =============  ===================
Figure                             obr_engine-08  obr_engine-09
=================================  =============  ===================
Placement setup WNS (ps)           -90.5          -90.5
Tree-stage setup / hold (ps)       -11.2 / +13.5  -11.2 / +11.0
Cells after the tree               21,953         21,931
Trunks north / south at SS (ps)    440.6 / 446.1  440.6 / 448.8
Global route overflow              636            0, after 31 of 50 passes (4 min 46 s)
Setup / hold on global-route RC    not reached    -210.2 / +9.6 before repair
=================================  =============  ===================

.. code-block:: text

   Layer   Resource   Demand    Usage    Overflow        (first global route)
   M2       755116     86858   11.50%       0
   M3      1290296    147166   11.41%       0
   M4       878917    110984   12.63%       0
   M5      1021967     55853    5.47%       0
   M6       608696     35536    5.84%       0
   M7       799567     12349    1.54%       0
   Total   5354559    448746    8.38%       0    wirelength 307,793 um

Repair on global-route parasitics (first run, ``groute.tcl`` of
``620bf1d``): design repair found 120 slew and 1 capacitance violations,
inserted 591 buffers on 107 nets and resized 32 cells, after which setup
was -160.1 ps (TNS -272 ns) on 111 endpoints, the worst
``rec_data[81]``. The first pass of setup repair then stopped inside the
router's incremental update:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (414, 30) usage=65535 limit=3300
   Error: groute.tcl, 67 GRT-0228

This is the wrap that stopped the bank's reroute in level_bank-11, here in
the middle of repair. ``groute.tcl`` now catches it: repair goes on on
placement parasitics, the database is marked, and the route stage routes
it again from scratch. A second run with that script had not left design
repair when this pass ended, so its outcome is not known.

4 Not checked
=============

The top was not detailed-routed, streamed or signed off. Its views are the
partitions' early views; the routed bank's views, which the top's tree and
sign-off need, do not exist yet (level_bank-12).
