.. ============================================================================
.. obr_engine-13.rst
.. Top on the lane's signed-off views, router hot spot in the south strip
.. ============================================================================

=============================================================
obr_engine-13: top on level_bank-15's views, south-strip spot
=============================================================

1 Runs
======

Run a built the top from synthesis in ``build/top19`` with ``make route
LEVEL=obr_engine BUILD_PARTITIONS=0 FLOW_THREADS=6`` at ``2552fa1``, on
the lane views of sort_lane-13 and the early views of level_bank-15's tree
stage (``make early-views``). Its detailed route was stopped after pass 14,
and run a2 routed the same global route again with ``ROUTE_PASSES=12`` and
took it through the final stage without the ECO (``ECO=0``). Run b
(``c4c0c44``, ``build/top20``) capped the fill of the strip where the
decoder's cells are moved.

2 Run a
=======

.. code-block:: text

   placement     setup +38.9 ps   hold -7.3 ps    19,264 cells   0 estimated overflows
   tree          setup  +6.1 ps   hold -39.8 ps   21,985 cells
   global route  setup +10.0 ps   hold +13.1 ps   23,203 cells   3,987.1 um2   0 overflows

The detailed router's counts:

.. code-block:: text

   pass   0       1      2      3      4      5      6      7      8      9      10     11   12   13   14
          15,985  6,305  5,454  2,615  2,152  2,055  1,918  1,762  1,516  1,398  1,037  843  794  723  712

After pass 12, 794 of about 800 lay between 240 and 280 um in x and below
20 um, in the south strip under the east lanes, where obr_engine-12's last
7 had stood. The 506 decoder cells that placement moves south go to the
mean x of their southern neighbours, and the strip's cells there filled it
to 86 to 91% in bins of 10 x 5 um, against 56 to 63% further west.

3 Run b
=======

Each moved cell took the nearest 5 um bin of the strip under 70% fill. The
strip was near that fill already, so 428 of the 506 cells went away from
their targets, and placement read -71.9 ps with 273 estimated overflows
(against +38.9 ps and none). The change was withdrawn (``79fbaa1``).

4 Run a2
========

With twelve passes the router's counts equal run a's, and the final stage
read, on extracted parasitics with 794 router violations left:

.. code-block:: text

   func_setup           -101.0 ps (TNS -2848.7)
   func_hold            -44.0 ps (TNS -784.1)
   shift_setup          521.2 ps (TNS 0.0)
   shift_hold           3.6 ps (TNS 0.0)

5 Not checked
=============

No GDS was written, since the bank of level_bank-15 has none, and
``signoff run`` was not run on this top in this stop. The ECO stage's new
clearing of leftover violations (``895c209``) has run only as a dry test
of its net selection on the lane's routed database, not on a routed top.
