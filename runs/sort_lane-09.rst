.. ============================================================================
.. sort_lane-09.rst
.. Lane rebuilt with the two-pass hold repair
.. ============================================================================

==================================================
sort_lane-09: lane with the two-pass hold repair
==================================================

1 Run
=====

``make abstract gds LEVEL=sort_lane`` rebuilt the lane from its tree stage
with the flow of commit ``5c6e7e7``, whose first hold pass offers only
``HB4xp67`` and whose final stage reads the database through the ECO
stage. It was not signed off.

.. code-block:: text

   tree stage     setup +3.0 ps, hold +14.4 ps, 565 hold cells, 19,907 cells
   global route   setup +3.7 ps, hold +15.0 ps
   ECO            setup +4.1 -> +9.2 ps, hold +13.9 -> +14.7 ps, slew misses 31 -> 15
   final          func setup +8.9 ps, hold +14.7 ps; 0 router violations

2 Diagnosis
===========

The large delay cell halved the lane's hold cells (565 against 1,058 in
sort_lane-07) but took its tree-stage setup from +57.0 ps to +3.0 ps. The
lane's hold misses are small scan and port hops, where a 30 ps cell
overshoots and eats the setup of paths that share its net. The bank's
misses sit on SRAM inputs that need about 50 ps each, where the large cell
fits. The first hold pass therefore needs to be a setting of the level, on
for the bank and off for the lane, and the signed-off lane remains that of
sort_lane-08. The 15 slew misses left after the ECO were not analysed.

3 Not checked
=============

No sign-off run, scan shift or layout figures were made on this build.
