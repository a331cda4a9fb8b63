.. ============================================================================
.. level_bank-29.rst
.. The bank's own channel decode and lane takes: global route overflows
.. ============================================================================

=====================================================================
level_bank-29: each slice also forms the lane takes; global route
=====================================================================

1 Run
=====

Trial RTL of ``runs/level_bank-29.patch`` (not merged): each bank slice
decodes its own channel requests and grants in a ``level_bank_channel_select``
of its own, and forms the arbiter's lane takes and live entries there again
from the arbiter's and the contention buffer's registers (dispatch, empty
flag, hold bits, round-robin order) and the queue heads, so that only
registers cross the bank to the data selects. The arbiter's
``channel_shadowed`` output goes, and it gives its round-robin and hold
registers instead.

Proofs (SymbiYosys, ``make proof`` in the patch, run on the trial RTL):

.. code-block:: text

   select               PASS  every bank's grants and requests equal the
                              arbiter's shadow decode masked per bank, from
                              any state of the arbiter, assuming the buffer's
                              empty flag is set exactly when no entry is valid
   select_no_invariant  FAIL  as expected: without that assumption a
                              counterexample appears
   buffer_empty         PASS  that assumption, by induction on the contention
                              buffer after the first reset cycle (its clock
                              gates opened, as they load only data registers)
   buffer_empty_old     FAIL  as expected: the flag against the valid bits of
                              the cycle before

Bank bench on the trial RTL (``signoff run signoff/level_bank.toml --only
lock,design,bench,coverage,mutants``): 15 of 15, lines and branches 100%,
mutants 100% and 95% (control), rebuild rate 3.127, one control survivor
(the updater-first term, tied low in revision A0).

Layout in ``build/bank29`` with ``make groute LEVEL=level_bank
FLOW_ROOT=build/bank29 FLOW_THREADS=7``, on level_bank-26's frozen outline
and pins, the reset registers at their pin and the scan exception:

- 29: the scale of 1.35 from the tree stage on; stopped in its global
  route after its tree stage read -149.1 ps.
- 29c: the scale from the global route stage on (placement and tree stage
  on the platform's figures).
- 30: no scale; its placement read the same figures as 29c's, and the
  scale would have entered only after the first global route, so it was
  stopped in that route once 29c's had failed.

2 Results
=========

.. code-block:: text

   synthesis       27,186 cells (26,791 on the merged RTL)
   placement       -59.3 ps (TNS -168.7), hold -7.3 ps, 30,997 cells, 64.1%,
                   0 overflows (estimate); worst path from lane 0's head bank
                   bit through the decode to a slice's data register, with
                   BUFx2 and x1 cells on it
   tree stage 29   -149.1 ps (scaled): hold repair put two HB4 delay cells
                   and two buffers on lane 3's port inputs (lane_wr_data[268]
                   to its port register)
   tree stage 29c  -115.2 ps (TNS -6,161.5), hold -25.5 ps, 34,910 cells, the
                   same port inputs worst
   first global    2,822 overflows after 30 extra passes (27 min): M5 1,923,
   route 29c       M3 638, M6 192; total wire 923,864 um; nearly all at
                   y = 120 to 150 um across the whole width, the gap between
                   the third and fourth memory rows and the rows around it

3 Reading
=========

The decode at each slice brings about 78 register outputs to all sixteen
slices, where the central decode sent eight shadow bits and 128 request
bits. Those wires cross the memory columns through the gaps between the
memory rows, and the first global route cannot place them: 2,822
overflows, against 1,348 for level_bank-28b (the decode without the lane
takes, on a larger netlist) and none after 12 extra passes for
level_bank-27 (the central decode). The trial is withdrawn. A decode that
keeps the crossbar's timing and its wiring would sit once per memory
column, four copies fed across the bank and one local wire to each of its
four slices, or the crossbar would take a register stage at the slices
(Interfaces, Section 9 would have to allow the extra cycle).

The hold repair on lane 3's port registers (two HB4 delay cells where
about 30 ps at FF were missing) cost more than 100 ps of setup at SS in
both tree stages on this placement; level_bank-27's tree stage did not
show it.
