.. ============================================================================
.. obr_engine-24.rst
.. Top with every decoder register moved to the pockets under the lanes
.. ============================================================================

=====================================================================
obr_engine-24: every decoder register in the pockets, withdrawn
=====================================================================

1 Run
=====

As obr_engine-23 (``build/top24``, ``FLOW_THREADS=8``), from the floorplan
on, with the placement stage of ``22185ee``: the moved decoder cells go to
the pockets under the lanes and the strip below them only, and every
decoder, record and busy register moves with them wherever global
placement left it (2,263 cells).

2 Results
=========

.. code-block:: text

   placement     setup -7.9 ps (TNS -55.9 ps); every floorplan and scan target met
   tree stage    setup -14.0 ps, hold -7.0 ps, 26,669 cells
   global route  181,486 overflows after 50 extra passes (M2 90,491, M3 37,667,
                 M4 23,225, M6 16,612); wire length 1,120,170 um against
                 493,321 um in obr_engine-23

The overflows spread over the whole south and across the bank (most at
120 to 240 um by 0 to 80 um). Moving the beat registers away from the
snapshot ports under the bank and the lanes' record registers away from
the lanes' pins doubled the global route's wire length.

3 Change that followed
======================

Withdrawn at ``1338331``: only the registers in the north half move again, as in
obr_engine-23, with the pockets-only bins of ``69d75be`` (obr_engine-25).
A trial on branch ``top-claim-regs`` also moves the claim state and the
busy registers wherever they stand, but not the beat and record
registers (obr_engine-26).
