.. ============================================================================
.. obr_engine-10.rst
.. Top repair on global-route parasitics, inside and outside incremental mode
.. ============================================================================

=======================================================================
obr_engine-10: the top's repair on global-route parasitics runs through
=======================================================================

1 Runs
======

Both runs rebuilt the top from synthesis in ``build/top`` on early views
(``make early-views``) of the lane's and the bank's tree-stage databases,
the bank still with its 10 um north band, and ran ``make groute
LEVEL=obr_engine FLOW_ROOT=build/top BUILD_PARTITIONS=0 FLOW_THREADS=4``.
Run a used ``groute.tcl`` of ``7a6447d``, whose repairs run inside the
router's incremental mode with a fallback to placement parasitics. Run b
used that of ``b975b2c``, whose repairs run outside it on the parasitics
of the last global route, with the incremental mode around each
legalisation only.

2 Diagnosis
===========

Run a repeated obr_engine-09: design repair added 591 buffers, and setup
repair stopped in its first pass inside the router's update. The fallback
then stopped too, since the router's incremental mode was still open and
setup repair's journal restores went through it:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (414, 30) usage=65535 limit=3300
   repair on incremental routes stopped: GRT-0228
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: groute.tcl, 88 GRT-0703

The wrapped count (65535) is the router's usage falling below zero when
repair undoes a rejected move on a net whose guides the router does not
restore. In run b the repairs ran to the end:

.. code-block:: text

   worst slack max -210.2
   [INFO RSZ-0038] Inserted 591 buffers in 107 nets.
   [INFO GRT-0009] rerouting 12052 nets.                   (2 passes, 19 overflows)
          0* | ... | -177.739 | ... | 132 | u_lane3/rec_data[58]
       final | ... | -105.657 | ... |   4 | rec_valid\[0\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 16 hold buffers.
   Error: groute.tcl, 129 global route after repair left 19 overflows

The final incremental reroute takes only the changed nets, so the 19
one-track overflows that the two-pass reroute after design repair had
left stayed. Commit ``1741b47`` routes the repaired placement again from
scratch in that case, as the first global route did (0 overflows after
31 passes).

3 Figures
=========

=============================  ===========  ===============
Figure                         Run a        Run b
=============================  ===========  ===============
Global route                   0 overflows  0 overflows (2 min 43 s)
Setup before repair            -210.2 ps    -210.2 ps
Design repair                  591 buffers  591 buffers
Setup after setup repair       stopped      -105.7 ps, 4 endpoints
Hold after repair              stopped      +15.0 ps, 16 buffers
Reroute after repair           stopped      19 overflows
=============================  ===========  ===============

4 Not checked
=============

Neither run wrote a repaired database. The worst path after repair, from
the decoder's beat register to the lane 0 record-valid register, is
examined in obr_engine-11, whose bank is 200 um tall.
