.. ============================================================================
.. obr_engine-26.rst
.. Top with the claim state and busy registers moved to the pockets (trial)
.. ============================================================================

=====================================================================
obr_engine-26: claim state and busy registers moved, withdrawn
=====================================================================

1 Run
=====

Beside obr_engine-25 (``build/top26``, ``FLOW_THREADS=6``), from the
floorplan on, with the placement stage of ``bbd4e50`` (branch ``top-claim-regs``): as
obr_engine-25, and the claim state and the busy registers move to the
pockets wherever global placement left them; the beat and record
registers move only from the north half (1,575 cells moved).

2 Results
=========

.. code-block:: text

   placement     setup -19.8 ps (TNS -24.1 ps), hold -7.3 ps, 22,510 cells
   tree stage    setup +7.4 ps, hold -7.0 ps, 25,898 cells
   global route  first route 19,450 overflows (M2 14,539, M4 3,079, M3 1,355),
                 wire length 574,045 um; stopped during its last extra passes

obr_engine-25's first route, without these moves, had no overflow and
446,699 um of wire. The run was stopped, and the branch is not merged.
