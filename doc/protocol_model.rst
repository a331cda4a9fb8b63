.. ============================================================================
.. protocol_model.rst
.. Murphi models of the level bank ordering protocol
.. ============================================================================

===============================================
Order-Book Rebuild Engine: Bank Protocol Models
===============================================

1 Design
========

The level bank orders four kinds of traffic: lane writes of a rebuild, the
contention buffer that takes the lane writes that lose their bank, the done
report that clears a book's busy bit, and updater requests that the per-key
stall holds while their slot is busy. Two Murphi models check that ordering at
the smallest size at which requests collide. They are run by ``make model``
with the rumur model checker, which generates a C verifier that is compiled
with ``-O2 -mcx16`` and run on four threads.

The message model (``formal/bank_messages.m``) has no clock. Each unit is a
state machine, and each link between units is an in-order channel with any
delay. It checks that the ordering rules hold for every latency. The pipeline
model (``formal/bank_pipeline.m``) advances one ``core_clk`` edge per step,
with every register and table of the bank's arbitration pipeline and of the
top's stall, except as Section 2.1 lists. It checks the same rules at the
planned latencies, and the bounds that need a clock.

1.1 Message model
-----------------

The messages are given in the following table. A message of a kind that its
link does not carry, or one that arrives in a state listed in the table, stops
the check with an error. A message behind a stop (a full link, or the bank
dispatching) waits on its link and is not an error.

===============  =================  ==================================================
Message          Link               States that do not expect it
===============  =================  ==================================================
``HEADER``       top to lane        The lane already holds two books
``LEVEL_WRITE``  lane to bank       None, the write is checked at its SRAM
``UPD_REQUEST``  updater to stall   None, the hold buffer has room by ``upd_ready``
``UPD_WRITE``    stall to bank      None, it waits until arbitration is free
``LANE_SRAM``    bank to SRAM pins  Slot not busy, or an updater write to the slot
                                    transferred before its header still outstanding
``UPD_SRAM``     bank to SRAM pins  Older write of the slot outstanding, held write
                                    with the slot busy, old write after done or on a
                                    rebuilt level
``DONE``         bank to top        Slot not busy
``UPD_DONE``     bank to top        No write of the slot counted in flight
===============  =================  ==================================================

The other steps are local to one unit. The decoder takes a header into any
lane with room and sets the busy bit in the same step. The stall passes or
holds a request, and releases a held request once its busy bit is clear. An
arbitration round takes the head write of every lane, lets the consumer take
one bank, and either writes each lane write or loses it into the buffer, and
it may start a dispatch. A dispatch writes one entry at a time and ends with
the last. The bank grants the updater write in arbitration to a free bank.
The SRAM pin registers form one channel because every bank has the same write
latency (Section 6, rule 4). The decoder presents four headers and the
updater issues four writes in a run, so every run ends and a state with no
successor is a deadlock unless the engine is idle.

1.2 Pipeline model
------------------

Every step of the pipeline model is one edge. Its inputs are chosen freely in
each cycle: a consumer read of one bank, a header at the decoder, an updater
write, and the start of the next side in each lane that is between sides. The
tables of the model are given in the following table.

============================  =================================================================
Table                         Contents
============================  =================================================================
Busy bits, in-flight counts   Per slot, at the top. A count runs from the updater port
                              transfer to the bank's ``upd_done`` pulse.
Decoder header register       One header, taken by the lane that holds fewer books
Stall input, hold buffer      Port register, then two entries in transfer order
Stall output, stop copy       Register towards the bank and the top's copy of its stop
Lane output, stop copy        Each lane launches one word a cycle while its copy is high
Bank port registers           One a lane and one for the updater, ahead of the skid queues
Skid queues                   Five entries a lane, stop high while at most one is used
Round-robin pointer           One pointer over the lanes
Contention buffer             Entries in loss order, with the lane and word of each
Dispatch state                Dispatching flag, and a last-level trigger per lane
Resume hold                   Per lane, set at dispatch end if its last write lost to a lane
Done tracking                 Per lane, one book, then the ``done_valid`` register
Updater skid queue            Five entries with the same stop as a lane's
Updater arbitration register  One request, loaded from the queue head only when it was empty
                              at the start of the cycle, emptied by a grant
Updater priority input        Tied to 0, as in revision A0
SRAM pin registers            One access per bank a cycle, made at the next edge
SRAM words                    Per word of a busy slot, old or rebuilt
============================  =================================================================

2 Sizes
=======

Both models run at two lanes, two slots, two banks and two levels a side. The
sizes against the engine's are given in the following table.

=============================  ===========  ==========  ========================================
Quantity                       Engine       Models      Scaling
=============================  ===========  ==========  ========================================
Lanes                          4            2
Slots                          32           2
Banks                          16           2           bank = (level + side) mod 2
Levels a side                  64           2
Contention buffer              8            2, also 4   2 as planned, 4 as two per lane port
Dispatch when free below       4            2           one entry per lane port
Consumer reads of one bank     4            2           in a row
Skid queue entries, reserve    5, 4         5, 4        pipeline model only, not scaled
Hold buffer                    4 or 32      2
Updater writes outstanding     32 + 8       2           32 held and 8 past the stall in the
                                                        engine, 1 in the 4-entry pipeline run
Headers, updater writes a run  not limited  4, 4        message model only
=============================  ===========  ==========  ========================================

The hold buffer has four entries in the plan and 32 in the interface
specification (Section 7). The models need only enough to fill it. The bank
map is the engine's map reduced to two banks, since
``{slot[2:0], side} mod 2`` is the side. The buffer is scaled two ways. At two
entries, as planned, fewer than two free entries means any buffered write, so
every loss starts a dispatch and the last-level trigger is never what starts
one. Both models therefore also run at four entries, two per
lane port as in the engine, where losses accumulate and the last-level trigger
is exercised.

2.1 What the models leave out
-----------------------------

The following are not modelled.

* Read data. Updater reads take the same path as writes and change no word.
  A consumer read only takes its bank for a cycle. The pipeline model offers
  it only at a bank that some write wants, because a read elsewhere changes
  nothing but the consumer's run count.
* Level values. A word is old or rebuilt, and a slot's words are not tracked
  while it is not busy.
* Sorting. A lane is a source of its books' writes in level order, one a
  cycle while its stop copy is high, with a gap of any length between sides.
* Updater writes to the ask side. Side 0 holds one level in each bank, which
  is enough to reach both banks.
* Record errors, aborts, restarts and resets, and the register port.
* The second register of the top's stall. The engine has a port register and
  a stall register ahead of the stall's decision, where the model has one
  input register.
* The stall's eight-entry record of requests on their way to the banks, which
  also stops the stall's output when it is full. The model limits the
  updater writes outstanding at once instead (Section 2).
* Revision A1. The updater priority input stays 0, and the aging counter is
  not modelled.
* Time in the message model. The consumer's run limit and the resume hold
  after a dispatch are checked in the pipeline model only.
* The pipeline run at four entries carries one updater write at a time, to
  stay within the five-minute limit.

3 Properties
============

The checked properties are given in the following table. Each is an error
statement, an assertion or an invariant in both models unless the table says
otherwise.

==========  ===============================================================================
Class       Property
==========  ===============================================================================
Ownership   At most one access per bank in a cycle (pipeline). A slot is in one lane at a
            time, and every book in a lane has its busy bit set. No lane write of a book
            reaches its bank while an updater write to the slot that was transferred
            before the book's header is outstanding.
Data        When a book is reported done, every level word of it is rebuilt. An updater
            write transferred before the header never overwrites a rebuilt level. A held
            updater write never reaches its bank while its slot is busy.
Order       Updater writes of one slot reach their banks in transfer order. Done follows
            the last write of the book and every buffered write of it. Done tracking never
            holds two books of one lane.
Progress    Message model: no state without a successor unless the engine is idle and the
            run's headers and writes are spent. Every step consumes a message, a buffer
            entry or a budget, so no run is endless. Pipeline model: a buffered write
            waits at most ``LEVELS + SKID_RESERVE - 1`` cycles (5) before a dispatch
            starts, a dispatch is at most ``CONSUMER_RUN`` cycles (2) in a row without a
            write, and a book is done at most ``BUFFER x (CONSUMER_RUN + 1) + 2`` cycles
            (8, or 14 at four entries) after its last write is arbitrated.
Capacity    The contention buffer, the lane and updater skid queues and the hold buffer
            never overflow.
==========  ===============================================================================

The liveness check of rumur was tried on the pipeline model and had not
finished after 15 minutes, so the pipeline model uses the bounded counters
above. A lane's skid queue can run dry for ``SKID_RESERVE - 1`` cycles (3)
after its stop rises, because the next word needs the whole stop loop, and the
side's last level, which starts the dispatch, comes that much later. The wait
limit is tight: ``pipeline_buffer4`` fails with a limit of 4 and passes with 5.

4 Results
=========

Each run uses the fixed rules unless its settings say otherwise. The runs of
``make model`` on the present models and their outcomes are given in the
following table. Times are the verifier's own, without the C compile, on four
threads. A run that ends in a counterexample stops at a point that depends on
the threads, so its state count and its trace can differ from one run to the
next.

========================  ========  =============================================  =========  ========  =====================================
Run                       Model     Settings                                       States     Time (s)  Outcome
========================  ========  =============================================  =========  ========  =====================================
``messages``              message   fixed rules                                    1,857,928        21  No error
``messages_buffer4``      message   ``BUFFER`` 4                                   5,726,036        64  No error
``messages_threshold``    message   plan threshold                                    37,756         1  Contention buffer overflow
``messages_last_level``   message   plan trigger, ``BUFFER`` 4                       433,596         4  Deadlock
``messages_header``       message   no header wait                                       925         0  Lane write before older updater write
``messages_stall_pass``   message   wait from stall pass                               1,198         0  Lane write before older updater write
``messages_stall_input``  message   wait from stall input                             52,649         1  Lane write before older updater write
``pipeline``              pipeline  fixed rules                                    2,202,934       192  No error
``pipeline_buffer4``      pipeline  ``BUFFER`` 4, one updater write                  750,159        56  No error
``pipeline_stagger``      pipeline  no resume hold                                 1,810,088       164  No error
``pipeline_threshold``    pipeline  plan threshold                                    93,055         4  Contention buffer overflow
``pipeline_last_level``   pipeline  plan trigger, ``BUFFER`` 4, one updater write     24,548         0  Buffered write waits with no dispatch
``pipeline_header``       pipeline  no header wait                                    14,025         1  Lane write before older updater write
``pipeline_stall_pass``   pipeline  wait from stall pass                               1,031         0  Lane write before older updater write
``pipeline_stall_input``  pipeline  wait from stall input                            168,259         6  Lane write before older updater write
``pipeline_consumer``     pipeline  no consumer run limit                             13,793         0  Dispatch made no progress
========================  ========  =============================================  =========  ========  =====================================

With the fixed rules no error is found. The resume hold after a dispatch is a
rate fix. Without it the pipeline model also finds no error, so it is covered
by the bench's rate run rather than by these models.

The skid queues are modelled as in the RTL, but the model's size exercises
them only in part. A lane's queue reaches four entries and never five, and a
variant with ``SKID_RESERVE`` 3 found no overflow either, so the runs do not
show that five entries and a reserve of four are needed. That sizing rests on
the argument of Section 6, rule 10, which the model does not check. The
updater's queue never holds more than one request, so its stop never falls.
That path is modelled exactly but covered only lightly.

5 Counterexamples
=================

Each run with one of the plan's rules stops with a counterexample. The traces
below are the pipeline model's, shortened to the events that matter, and each
is a bench test at the engine's size. An edge is counted from reset. Bid
level *n* of slot S is written S/B\ *n*, and ask level *n* is S/A\ *n*.

5.1 Four losses overflow the buffer
-----------------------------------

The plan started a dispatch when fewer than three of eight entries were free,
which scales to a full two-entry buffer. The trace (``pipeline_threshold``)
is:

1. Lane 0 streams slot 1 and lane 1 streams slot 0, one side behind.
2. Edge 9: the consumer reads bank 0, and 0/B0 loses to it. One entry is
   used and one is free, so no dispatch starts.
3. Edge 10: the consumer reads bank 1, and both 1/A0 and 0/B1 want bank 1.
   Both lose, three writes meet two entries, and one level is lost.

With the fixed rule, one free entry is fewer than two, so the dispatch starts
in the cycle of edge 10 and takes no lane write. Both writes wait in their
skid queues. The bench test fills five of the eight entries and then sends
all four lanes to the bank that the consumer reads.

5.2 A lone final loss stays in the buffer
-----------------------------------------

The plan's trigger counted only writes buffered before the last level. The
trace (``pipeline_last_level``, four entries) is:

1. Edge 2: slot 1 is taken by lane 0, and no other book is open.
2. Edges 3 and 4: lane 0 launches 1/B0 and 1/B1, and 1/B0 wins bank 0 at
   edge 6.
3. Edge 7: the consumer reads bank 1, and the bid side's last level 1/B1
   loses to it. No earlier write of lane 0 is buffered, and three of four
   entries are free, so no dispatch starts.
4. Lane 0 does not start the ask side and nothing else is written, so 1/B1
   is still buffered when the bound of five cycles runs out at edge 12.

Because the pipeline model may leave any gap between sides, the bound runs
out while lane 0 is between sides. The message model (``messages_last_level``)
loses the book's last ask level in the same way. No later write can start a
dispatch, so the book is never done and its busy bit stays set.

With the fixed rule the lost last level counts, so the dispatch starts in the
cycle after edge 7 and writes 1/B1 as soon as the consumer leaves bank 1. The
bench test runs one book alone and has the consumer read the bank of its last
ask level in the cycle that level is arbitrated.

5.3 An old updater write overwrites a rebuilt level
---------------------------------------------------

Without a header wait (``pipeline_header``):

1. Edges 2 and 3: the updater writes level 1 of slot 0 (bank 1) and then
   level 0 of slot 1 (bank 0). Neither slot is busy, and the stall passes
   both writes.
2. Edge 6: the header of slot 1 is taken. The write of slot 0 is in the
   bank's arbitration register and the write of slot 1 waits in the updater
   queue behind it.
3. Edges 7 and 8: the consumer reads bank 1, so the write of slot 0 is
   granted only at edge 9, and the write of slot 1 enters arbitration at
   edge 10.
4. Edge 11: lane 0's 1/B0, which won bank 0 at edge 10, is written while the
   older updater write to the same word is still waiting. When it lands it
   overwrites the rebuilt level.

The model lets a lane stream as soon as it takes a header. In the engine the
sort takes longer, but in revision A0 the updater write can wait that long
while lane writes keep its bank busy. With the fixed rule the header counts
the write from its transfer at edge 3, so it is taken only after the write is
in bank 0. The bench test issues an updater write one cycle before a header
of the same slot, with the consumer and another lane keeping the write's bank
busy.

5.4 The consumer starves the buffer
-----------------------------------

Without the consumer's run limit (``pipeline_consumer``):

1. Edges 11 and 12: lane 0 launches 0/B0 and 0/B1.
2. Edge 14: the consumer reads bank 0, as it has since edge 10, and 0/B0
   loses to it. The dispatch starts.
3. Edge 15 onwards: the consumer reads bank 0 in every cycle. The dispatch
   writes nothing, no lane write is arbitrated meanwhile, and the engine
   stops.

With the rule, the consumer leaves bank 0 after its run and the dispatch
writes 0/B0 in the next cycle. The bench test reads one bank four times in a
row while a buffered write waits for it, and checks that the write is made in
the fifth cycle.

5.5 Counting from the stall leaves two windows
----------------------------------------------

A header that waits only for updater requests that have passed the per-key
stall (``HEADER_WAIT`` 1) misses two kinds of request that are transferred
before the header.

A request in the stall's input register (``pipeline_stall_pass``):

1. Edge 2: the updater writes level 1 of slot 0, and the header of slot 0
   arrives at the decoder.
2. Edge 3: the stall passes the write and the decoder takes the header at the
   same edge. The write had not passed the stall when the header was decided.
3. Edges 4 to 8: lane 0 launches 0/B0 at edge 4, and it is written at edge 8
   while the write waits in arbitration for bank 1, which the consumer reads.

A held request that is not yet released (``pipeline_stall_input``, which also
counts the stall's input register):

1. Edge 9: the updater writes level 0 of slot 1 while slot 1 is being
   rebuilt, and the stall holds the write at edge 10.
2. Edge 14: slot 1 is reported done, and its busy bit falls at edge 15. A new
   header of slot 1 arrives at the decoder at the same edge.
3. Edge 16: the header is taken and the held write is released at the same
   edge. Neither count included it.
4. Edges 17 to 21: lane 0 launches 1/B0, which wins bank 0 over the released
   write at edge 20, because lane writes go first in revision A0, and is
   written at edge 21.

Counting from the port transfer, held requests included, closes both windows
(Section 6, rule 1). The bench tests issue a write one cycle before a header
of its slot, and a write in the last cycle before its slot's busy bit falls,
followed at once by a new header of that slot.

6 Rules for the specification
=============================

Writing the models needed the following rules, which the specification must
state. Rules 1, 2 and 4 change or complete the interface specification.

1. A header waits while an updater request for its slot has been transferred
   at the updater port and has not reached its bank, held requests included.
   A request transferred at the edge at which the header is taken counts as
   later than the header. It is held and made after the rebuild. This is the
   rule that the models check.

   The RTL's rule differs: the decoder claims the header first and sets its
   busy bit (Specification, Section 2.1), and only requests transferred
   before the claim extend the wait. That claim rule has not been
   model-checked.
2. A request that cannot pass the stall, because the bank's updater stop is
   low or a held request takes the output that cycle, waits in the hold
   buffer behind older requests of its slot. ``upd_ready`` then falls only
   while the hold buffer is full.
3. Held requests are released oldest first, one a cycle, ahead of new
   requests, from the cycle after their busy bit falls.
4. Every bank's write path has the same latency from grant to SRAM, one pin
   register, so writes reach the banks in grant order. With one updater
   request in arbitration at a time this keeps one slot's requests in
   transfer order.
5. The dispatch start is decided from registered state. A dispatch starts in
   the first cycle in which fewer than four entries (one per lane port) are
   free, or in the cycle after a lane's last level of a side was arbitrated,
   won or lost, while any write of that lane is buffered, that last level
   included.
6. A dispatch runs until the buffer is empty. No lane write is arbitrated in
   any dispatch cycle. Each bank that the consumer does not read takes its
   oldest entry, and the updater may take a bank left free.
7. One round-robin pointer serves all banks. After a cycle in which lanes
   meet at a bank it points to the lane after the winner. A loss to the
   consumer does not move it.
8. In the first cycle after a dispatch, a lane whose last arbitrated write
   lost to another lane is not arbitrated. A lane whose last write lost to the
   consumer resumes at once.
9. Done is tracked per lane for one book. It is armed when the ask side's last
   level is arbitrated and reported when no write of that lane and slot is in
   the buffer or in a pin register. The slot of a buffered write comes from
   its row. A lane's next book cannot reach its last level first, because a
   dispatch stops lane writes.
10. Each lane port has a port register and a five-entry skid queue behind
    it, and its stop is high only while at most one entry is used, which
    keeps four free. The stop flop, the lane's copy, the lane's output
    register and the port register put four edges between a stop and the
    word it lets through. The stop falls at the edge at which a second entry
    fills. The lane still launches one more word at the next edge, and three
    words arrive after the edge of the fall, so with no pops five entries are
    exactly enough.
11. The updater path into the bank is a port register, a five-entry skid
    queue with the same stop, and an arbitration register. The register
    loads from the queue head only when it was empty at the start of the
    cycle, and empties on a grant, so a load and a grant never meet in one
    cycle and the bank takes at most one updater request every two cycles.
12. A dispatch that has started writes at least one entry in every
    consumer run plus one cycle, which is five cycles at the engine's run
    limit of four. The same argument gives a done report at most
    8 x (4 + 1) + 2 = 42 cycles after a book's last write is arbitrated.
    That figure is derived for the engine's size, not model-checked.
13. In revision A0 the updater takes only banks that the consumer, dispatch
    and lane writes leave free, so a header that waits under rule 1 waits as
    long as lane writes keep that bank busy. The message model finds no
    deadlock in this, because the waiting header stops the decoder and the
    lanes run out of books.

7 Running
=========

``make model`` at the top, or ``make -C formal model``, builds and runs every
run of Section 4 under ``build/formal/``. A run fails when its verifier does
not print its expected line, when the build fails, or when it runs past 300 s.
The verifier's log with its trace is kept beside each run. The whole set
takes about 26 minutes, most of it in the C compiler, and is not part of CI.
