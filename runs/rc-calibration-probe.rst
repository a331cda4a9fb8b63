.. ============================================================================
.. rc-calibration-probe.rst
.. The bank's global route stage on wire estimates scaled to the extraction
.. ============================================================================

=====================================================================
rc-calibration-probe: the bank with its wire capacitance scaled by 1.35
=====================================================================

1 Run
=====

On level_bank-27's routed database, every 40th signal net (843 nets) was
read twice: with the extraction that the ECO stage writes, and with the
flow's placement estimate. The extraction's wire capacitance came out
1.35 times the estimate in sum (median 1.32; 1.46 on nets over 20 fF).
The same sample on obr_engine-27's routed top (618 nets) gave 1.20.

In a scratch copy of ``9bb7060``, ``set_parasitics`` in ``flow/open.tcl``
was given the platform's M2 to M7 and signal-wire capacitances times 1.35.
The bank's tree and global route stages ran on level_bank-23's placement
(6 threads), and the run was stopped in the global route stage's hold
repair. Nothing of it is committed.

2 Results
=========

.. code-block:: text

                              scaled by 1.35    as built (level_bank-27)
   tree stage setup           -73.7 ps          -36.3 ps
   global route, first route  -303.0 ps         -220.9 ps
   after design repair        430 slew misses,  (not scaled)
                              860 buffers
   after setup repair         -162.3 ps on      -31.8 ps
                              497 endpoints
   routed, before the ECO                       -125.5 ps

3 Reading
=========

On the scaled estimate, the global route stage reads the bank as the
extraction later does, and repair does not close it: -162.3 ps on 497
endpoints, worst at the slices' data registers. Estimates that carry the
ratio would stop the flow from taking the bank into routing at a figure
that the routed bank does not keep. The crossbar from the lane queues to
the 16 slices then needs less logic or wire between the queue heads and
the slices to close, or a later capture clock at the slices.
