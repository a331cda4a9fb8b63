.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their coverage
.. ============================================================================

========================================
Order-Book Rebuild Engine: Design Review
========================================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the block owner's requirements and the plan alone. They worked
concrete cases through the design, recomputed its budgets and reported only
faults that they could show with a failing case. Every finding was fixed in the
plan, and the fixes are part of Order-Book Rebuild Engine: Specification.
Later work that changes the architecture is reviewed the same way.

A serious fault hangs the engine, loses or corrupts data, or misses a target.
A moderate fault puts a later step at risk without failing A0. Bench runs are
named by ``+test=NAME``. The runs pass at ``DEPTH`` 32 in the sign-off bench
check, as recorded in the README's results table. Murphi runs are named as in ``formal/Makefile``, and their outcomes
are given in Order-Book Rebuild Engine: Bank Protocol Models, Section 4. A run
or check that is not yet written or not yet passing is marked as still open.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane that holds one book until it drains turns a book of 64 + 64
       levels around in about 208 cycles. Four lanes then give
       4 x 128 / 208 = 2.46 levels per cycle.
     - serious
     - A lane takes the next header once the previous book's last record is
       in, and holds one book inserting and one merging or streaming out.
       Sorted tags move to their own tag store. A book then takes about 140
       cycles.
     - ``workload``, which prints ``FIGURE rebuild_levels_per_cycle``, held
       to 3.0 by the top's goal. The rate at ``DEPTH`` 32 is recorded in the
       README's results table. The lane's throughput rework is still open.
   * - R2
     - A write to slot 12 issued one or two cycles after slot 12's header
       waits in a single hold register for about 205 cycles with
       ``upd_ready`` low, and requests for the other 31 books wait with it.
     - serious
     - A hold buffer for requests to busy slots, with later requests to a held
       slot held behind them, ``upd_ready`` low only when it is full, and read
       data returned with its address on ``upd_raddr``.
     - ``stalls``, with requests racing headers held in order per slot while
       updates to idle books complete, and a full hold buffer.
   * - R3
     - Five entries are occupied. Lanes 0 and 1 and lanes 2 and 3 then address
       bank 8, which the consumer reads. All four writes lose, nine writes for
       eight entries, and one level is lost.
     - serious
     - A dispatch starts when fewer than four entries are free, and arbitration
       takes no lane write in that cycle. Lane writes wait in skid queues at
       the bank's edge sized for the registered ready round trip.
     - ``four_losses``. ``messages_threshold`` and ``pipeline_threshold`` find
       the overflow with the plan's threshold, and ``messages`` and
       ``pipeline`` find no error with the fix.
   * - R4
     - One lane write loses to a consumer read at level 20 of a side, nothing
       else loses, and the lanes go idle. Neither dispatch trigger fires, the
       level is never written and the busy bit stays set.
     - serious
     - A dispatch also starts once a lane's last level of a side has been
       accepted, won or lost, while an earlier write of that lane is buffered.
       Extended by S1.
     - ``late_loss``. With the plan's trigger ``messages_last_level`` finds a
       deadlock and ``pipeline_last_level`` a buffered write that waits with
       no dispatch. ``messages_buffer4`` and ``pipeline_buffer4`` find no
       error with the fix.
   * - R5
     - Two lanes whose sides start on the same bank in the same cycle lose
       once per cycle for the whole side, because each bulk dispatch stalls
       them together and keeps them in step. Two such pairs bring the rate to
       about 2.75 levels per cycle.
     - serious
     - After a dispatch, a lane whose last write lost resumes one cycle after
       the lane that it lost to.
     - ``lockstep``, which prints ``FIGURE lockstep_levels_per_cycle`` and
       fails at 2.75 or below.
       ``pipeline_stagger`` finds no error without the resume hold, so the
       bench alone covers it.
   * - R6
     - With a reference tick of 1000, bids at 1000, 999 and 998 give offsets
       0, -1 and -2. Complemented, the keys are 0xFFFFF, 0x00000 and 0x00001,
       so 999 becomes level 0 and the best bid comes last.
     - serious
     - The key is the offset with bit 19 inverted for asks, and the complement
       of that for bids.
     - ``prices``, with equal prices in arrival order.
   * - R7
     - The last ask record of slot 7 has an offset of 600,000. Dropping the
       whole record drops its end marker, so the side never closes, the busy
       bit stays set and the replayed header waits at the decoder, stopping
       ``snap_ready`` for every book.
     - serious
     - An out-of-range record drops only its level and sets ``STATUS.RANGE``.
       Its end marker still closes the side.
     - ``host_errors``, checking ``STATUS.RANGE`` and that the next book
       completes.
   * - R8
     - At ``DEPTH`` 64 a 65th bid record wraps its tag to 0, overwrites buffer
       word 0 and pushes an entry out of sorter 0, so two entries point at one
       tag and a level is lost.
     - serious
     - A side carries at most ``DEPTH`` levels. The lane saturates its count at
       ``DEPTH``, drops further levels with ``STATUS.DEPTH`` and never reuses a
       tag.
     - ``host_errors`` with ``DEPTH`` + 1 records in one side.
   * - R9
     - Four 42 um SRAMs with halos need 174 to 184 um of a 176 um bank, and the
       two inner columns stood back to back. The contention buffer (about 630
       flops), the arbiters and the read-return muxes had no place.
     - serious
     - Three spines with the inner columns facing the centre spine, a 10 um
       north band, a bank of about 110 x 180 um and a top of about
       320 x 200 um, recomputed from the first synthesis.
     - Runs level_bank-01 (placed, chain count and spare reach missed),
       level_bank-02 (every floorplan target met, setup WNS -133.2 ps on the
       reset tree) and level_bank-03 (placement failed, cause lost), with
       layout pictures of the first two. Timing closure of the bank is still
       open.
   * - R10
     - Sixteen SRAMs at 3.5 mW over the bank are about 2.8 W/mm2. Scaled from
       the kit's drop at 1.6 W/mm2 (1.3% fed under the pads, 2.7% fed at one
       point a bump), the top's drop is 2.3% or 4.7%, against a top share of
       2.0%.
     - serious
     - The top takes 2.5% and each partition 0.5%. The top is fed under each
       pad footprint at the stated bump pitch, with M8 and M9 densest over the
       bank.
     - Sign-off's ir check at each level and the drop analysis of the top's
       first floorplan. Neither has been run, so both are still open.

2 Second reading
================

A second reading of the fixed plan found the cases in the following table.
Their fixes are in the specification and in Order-Book Rebuild Engine:
Interfaces.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The last level of a side loses its bank while no other write of that
       lane is buffered. Neither dispatch rule fires, the level is never
       dispatched and the book stays busy for ever.
     - serious
     - The end-of-side dispatch starts when any write of that lane is
       buffered, the last level itself included.
     - ``late_loss`` with only the final ask level of the final book losing,
       and ``messages_last_level`` and ``pipeline_last_level`` as for R4.
   * - S2
     - A header waiting at the decoder blocks the end markers queued behind it,
       with five open books or with a restart of an open book, and ingress
       hangs.
     - serious
     - At most four books are open by rule. A header for a fifth book or for a
       book still open closes the blocking book and sets ``STATUS.OPEN_LIMIT``
       or ``STATUS.RESTART``.
     - ``host_errors``, with a header for a fifth open book and restarts in
       the bid and the ask side.
   * - S3
     - An updater write that passed the stall before its slot's header can
       land after the rebuilt level and overwrite it.
     - serious
     - The header waits while an updater request for its slot transferred
       before its claim edge has not reached its bank, held requests
       included. The bank reports each arrival on ``upd_done``. Counting from
       the stall, as first planned, left two windows. Requests after the claim
       are held as later, so a steady stream cannot renew the wait.
     - ``upd_race``, a write one cycle before its slot's header.
       ``messages_header`` and ``pipeline_header`` find the overwrite without
       a header wait, and the ``_stall_pass`` and ``_stall_input`` runs of
       both models find the two windows of the stall count. ``upd_stream``
       sends a request to the header's slot every 1 to 8 edges. A bench case for
       a write in the last cycle before its slot's busy bit falls, followed
       at once by a header, is still open.
   * - S4
     - A four-entry hold buffer fills with requests racing several headers,
       ``upd_ready`` falls, and updates for idle books stop.
     - serious
     - The hold buffer has 35 places, for eight busy books with four racing
       requests each and an idle slot's requests in the two port registers. No
       header is claimed while eight slots are busy, since a lane could hold a
       third busy book.
     - ``stalls`` with races on several books and a full hold buffer;
       ``race_fill`` with eight books raced over the widest window.
   * - S5
     - A tied updater-priority input is a constant to synthesis, so the A1
       arbiter paths are absent in A0 and untimed. With placement frozen, the
       respin may not close timing.
     - moderate
     - The input is driven by a kept flop whose D input is tied low, so the
       paths from that flop to the SRAM enable flops are timed and buffered in
       A0.
     - The kept flop ``u_bank.upd_first_q`` and its tie cell
       ``u_bank.u_upd_first_tie`` are in the RTL and were placed in runs
       level_bank-01 to level_bank-03. No run record reports the timing of
       the flop's paths, so this is still open.
   * - S6
     - A consumer polling one bank every cycle starves lane writes and the
       updater, and a rebuild that needs that bank never finishes.
     - serious
     - The consumer reads one bank in at most four consecutive cycles
       (Interfaces, Section 8).
     - ``poll_limit``. ``pipeline_consumer`` finds a dispatch that makes no
       progress without the run limit.
