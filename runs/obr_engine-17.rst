.. ============================================================================
.. obr_engine-17.rst
.. Two more trials against the south-east router spot, withdrawn
.. ============================================================================

=======================================================
obr_engine-17: decoder held under the bank, taller strip
=======================================================

1 Runs
======

Both trials ran from synthesis on the lane's tree-stage views and the bank's
tree-stage views of level_bank-20 (``make early-views``), with 4 threads
each, and were judged at placement against the unchanged flow on the same
views (run c). Fill is cell area over bins of 10 x 5 um.

- a (``build/t1``): the decoder's cells that placement moves south keep
  to the bank's span, 15 um clear of either channel's foot, instead of
  going to the mean x of their southern neighbours.
- b (``build/t2``): as a, and the north strip's share of the strip rows
  0.56 instead of 0.62, which makes the south strip 9.18 um tall against
  8.10 um. Run b2 (``build/t3``) kept the taller strip without a.
- c (``build/t0``): the flow of ``29028ac`` unchanged.

2 Placement
===========

.. code-block:: text

   run   moved cells   setup     TNS         cells    estimated overflow
   a     505           -43.1 ps  -183.1 ps   19,642   113,980
   b     463           -74.0 ps  -986.1 ps   19,639    59,406
   b2    463           -77.9 ps  -1,924.7    19,551         0
   c     505           -20.9 ps  -20.9 ps    19,630         0

Run a's congestion estimate (``place_congestion.rpt``) overflows on every
layer (M2 59,746, M3 19,778, M4 19,409), with its markers from 160 to
220 um under the bank's south half, where edges of no capacity carry the
detours of nets such as one from the pocket under lane 2 (252.5, 12.6 um)
to the strip's west end (106.0, 14.2 um). Why the held cells send their
nets through the bank's area was not read further. The taller strip
(b2) keeps the estimate clear but costs 57 ps of setup, since the stall's
registers in the north strip spread over fewer rows.

Run c's strip and pocket under lane 2 (240 to 290 um) fill as before:

.. code-block:: text

   x (um)      200  220  230  240  250  260  270  280
   y 0-5        53   48   63   54   77   77   76   44
   y 5-10       22   18   32   51   72   78   55   53
   y 10-15       0    0    0   29   52   52   47   34

3 Outcome
=========

Both changes were withdrawn, and run c goes on to the detailed route as
obr_engine-18. The south-east spot stays open.
