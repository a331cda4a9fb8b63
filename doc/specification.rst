.. ============================================================================
.. specification.rst
.. Function, floorplan, clocking and targets of obr_engine
.. ============================================================================

========================================
Order-Book Rebuild Engine: Specification
========================================

1 Design overview
=================

The order-book rebuild engine (``obr_engine``) rebuilds order books from
snapshot records that the host replays at the start of the day or after a feed
gap. It holds up to 32 books, each with a bid side and an ask side of up to
``DEPTH`` price levels. Records arrive unsorted on a 512-bit stream, each book
is sorted into price order by one of four sort lanes, and the sorted levels are
written into a level bank of 16 single-port SRAMs. While a book is rebuilt its
busy bit is set and the book updater's requests for it are held, and updater
traffic for the other books goes on. The consumer (the trigger logic) reads the
bank at a fixed latency. The chip carries two engines, one for each exchange
feed group.

Ports, registers, the record format, the level address map and the outcome
where requests meet are given in Order-Book Rebuild Engine: Interfaces. This
document gives the design behind them.

1.1 Hierarchy
-------------

The engine is built from the levels in the following table. Module and
instance names are fixed, because the sign-off limits refer to them. The cell
counts are those of the first synthesis of each level at ``DEPTH`` 32 (Run
record: DEPTH at first synthesis, Section 2), and the placed total is
estimated there at about 111,800 cells.

=========  ==============  ========================  =================  ========================
Level      Module          Instances                 Synthesized cells  Macros
=========  ==============  ========================  =================  ========================
Top        ``obr_engine``  1                         16,877             none
Partition  ``sort_lane``   4 (``u_lane0`` to         16,815 each        1 ``fakeregfile_128x64``
                           ``u_lane3``)
Partition  ``level_bank``  1 (``u_bank``)            23,102             16 ``fakeram_256x64``
Total                                                107,239            20
=========  ==============  ========================  =================  ========================

The four lanes are one hardened master. A hardened partition is instantiated
without parameter overrides, and all sizes are therefore set in the package
``obr_pkg``. Nothing differs between the lanes, and a lane has no index pins.

1.2 Book depth
--------------

``DEPTH`` is the number of levels kept per side. The block owner accepts 32 to
64, and the package sets it to 32. It moves the size more than any other
choice, because the insertion sorters, the merge network and the tag store of
each lane grow with it. It was set once, at the first synthesis, to the value
that brings the placed cell count of the top, the bank and four lanes nearest
125,000, and it is not changed afterwards. The INFO register reports it
(Interfaces, Section 11).

The synthesized counts at each candidate and the placed estimates are recorded
in Run record: DEPTH at first synthesis. At 32 the estimate is 13,200 cells
below 125,000, and at 36 it is 19,600 above. Below 64 a ``DEPTH`` that is not
a power of two pads the merge network to the next power of two, so every
``DEPTH`` from 36 to 60 carries the 64-entry network and saves little over 64.
At 32 the network has 32 entries and 16 compare-and-swap units and needs no
padding.

The level address keeps six level bits. Levels 32 to 63 of each side are
outside the book, and Interfaces, Sections 7 and 8 state what an access to
them returns.

2 Pipeline
==========

2.1 Ingress decoder
-------------------

The decoder sits in the top's south strip. A beat is taken into the beat
registers, or into a skid register behind them while the current beat is still
being resolved, so that ``snap_ready`` is a flop output. ``snap_ready`` is low
while the skid register is full or ``CONTROL.SNAP_ENABLE`` is low. The records
in the beat registers resolve in the order 0 to 3, and each goes to its lane as
an 86-bit word with a kind (level, header or abort) through a register per
lane. A lane accepts one record per cycle, so full rate needs four books in
flight with their records interleaved, which is how the host replay buffer
sends them.

The decoder's rules are given in the following table. A lane is free when it
has no open book, holds a credit and its registered ``rec_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Record or event
     - Rule
   * - Level record
     - Goes to the lane of its open book when every earlier record of the beat
       goes or is dropped in the same cycle, no earlier record of the beat
       wants that lane, and the lane's registered ``rec_ready`` is high. A lane
       therefore takes at most one record a cycle, and records leave in order.
   * - Level record, no open book
     - Dropped, and ``STATUS.ORPHAN`` is set.
   * - Header
     - Acts only as the first pending record of its beat, and no record behind
       it moves in that cycle. It is claimed when its slot has no open book,
       its busy bit is clear, the slot holds no request that was held for its
       busy bit, fewer than eight slots are busy or hold such requests, and a
       lane is free. The busy bit rises at the claim edge *C*. The header is
       taken once no updater request for the slot transferred before *C* is
       outstanding (Section 2.2), by the lowest-numbered free lane, and at *C*
       itself when none is.
   * - Credits
     - Each lane starts with two. A header spends one, and each
       ``book_freed`` pulse of the lane returns one, so a lane holds at most
       two books, one inserting and one merging or streaming out.
   * - Header for an open book
     - An abort word goes to the book's lane, which closes the book with its
       remaining sides written as empty, and ``STATUS.RESTART`` is set. The
       header then waits for that book's busy bit to fall.
   * - Header while four books are open
     - The open book in the lowest-numbered lane, which is lane 0 while all
       four lanes hold one, is closed by an abort word, and
       ``STATUS.OPEN_LIMIT`` is set. The header waits for a free lane.

An abort word carries the kind and the slot of the open book and is sent only
while that lane's registered ``rec_ready`` is high. A beat that ends with a
header is finished one cycle after the header is taken.

2.2 Busy mask and per-key stall
-------------------------------

A book's busy bit falls when the bank reports every level word of the book
written (``done_valid`` with ``done_slot``). ``busy_mask`` is the registered
copy of the busy bits.

The per-key stall sits in the north strip between the updater port and the
bank. A request transferred at edge *t* is captured in the port register at
*t*, and the stall register decides on it from *t* + 1, with the slot's busy
bit and held requests looked up in the cycle before. The request is held when
its slot is busy or already has a held request. Otherwise it goes to the
output register towards the bank, unless the bank's registered stop is low,
the in-flight queue below has no room, or a held request leaves in that cycle.
A request that may go but cannot is placed in the hold buffer behind any older
request of its slot and leaves from there like a held request. ``upd_ready``
therefore falls only while the hold buffer is full.

The hold buffer is built as given in the following table.

==============  ===========================================================================
Part            Contents
==============  ===========================================================================
Entries         35 requests of 77 bits (write, address, data), each with its rank among
                the held requests of its slot, a head flag for rank 0 and a late flag
                for a request that saw its slot busy. The next free entry is chosen a
                cycle ahead.
Slot counts     A count of held requests for each slot, with flags for a count of one and
                of more than zero, and flags for an early head and for any late entry
Release stage   Registers holding the slot chosen for the next release and that slot's
                head entry
Capacity        35 requests, counting the port and stall registers ahead of the buffer
==============  ===========================================================================

Held requests leave in transfer order within a slot, one a cycle and ahead of
any new request. Slots whose head may leave take turns in round robin, and a
slot that has just released sits out one cycle, because its next head is
known only after the previous one has left. The slot choice reads the
registered ``busy_mask`` beside it rather than the busy bits in the south
strip, so a late head leaves from the second cycle after its busy bit falls.
An early head, held only because the bank could not
take it, may leave while its slot is busy, since a claimed header waits for it.

The decoder claims no header while eight slots are busy or hold late requests.
A book stays busy after its lane's ``book_freed`` pulse until its last words
are in the banks, so without this bound a lane could hold a third busy book.
The bound is a
popcount of the decoder's registered per-slot claimable bits, with the
claim counted at its edge. A slot counts from its claim until the edge after
its busy bit has fallen and its last late request has left, so the count is
never low. An updater that keeps the
rule of Interfaces, Section 7 sends at most four racing requests to a newly
busy slot (edges *C* to *C* + 3). Eight books then hold at most 32 late
requests, and with an idle slot's requests in the port and stall registers
the 35 places leave one more transfer, so ``upd_ready`` stays high.

A request that has left the stall is tracked in an eight-entry in-flight queue
in request order. The bank reports requests on ``upd_done`` in the order in
which it takes them, and each pulse retires the oldest entry. Eight entries
cover the bank's five-entry queue, the registers on both sides and the return
of the done pulse.

A claimed header waits while an updater request for its slot transferred
before the claim edge *C* has not reached its bank. The request may be in the
port register, the stall register, the hold buffer, the output register or
the in-flight queue, so early held requests count. A request transferred at
*C* or later is late. Its stall decision sees the busy bit set, so it is held
and made after the rebuild, and it never extends the wait, so the wait is
bounded by the requests transferred before *C*. Counting from
the stall instead of the port leaves two windows in which an older write lands
on a rebuilt level (Bank Protocol Models, Section 5.5).

In revision A0 the updater takes only a bank that no lane write or dispatch
wants (Section 2.5), so a header that waits under this rule waits for as long
as lane writes keep that bank busy. This does not deadlock, because the
waiting header stops the decoder and the lanes then run out of books.
Consumer reads are never held.

2.3 Sort lane
-------------

A lane takes one record per cycle, a header and then the bid side and the ask
side of its book. Its stages are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 13 11 76

   * - Stage
     - Cycles
     - Function
   * - Intake
     - 1 or more
     - An eight-entry queue behind the registered ``rec_ready``. Ready is set
       only while the queue has room for every record that earlier grants
       still allow, so a short stall of the lane does not stop the shared
       ingress stream.
   * - Decode
     - 1
     - Kind, side sequence and arrival count. The side comes from the order
       of the records and the slot from the header, and the side and slot
       fields of level records are ignored. The arrival count gives the tag
       and saturates at ``DEPTH``.
   * - Convert
     - 1
     - The price minus the reference tick less 2\ :sup:`19` is formed in two
       10-bit halves, the upper half for both borrows, so that no stage holds a
       20-bit borrow chain. The range check compares the upper price bits with
       two values stored at the header.
   * - Probe
     - 1
     - The range result is applied. The sort key goes into the key register
       of its sorter, and the level word and its address (the region's base plus
       the arrival index) are
       registered for the buffer write at the next edge. The sorter decides
       where the key goes.
   * - Insert
     - 1 a record
     - The sorter's entries load under the registered decision.
   * - Close
     - 4
     - The end of a side passes the convert, probe and insert stages and
       requests the merge network.
   * - Merge
     - 1 + 9
     - A load cycle moves the four sorted bundles into the network and clears
       the sorters, then 9 steps of the cyclic bitonic merge (DL-Sort,
       Section II.B) follow, 11 at ``DEPTH`` 64.
   * - Copy
     - 1
     - The ranked tags move into the tag store (``DEPTH`` x 5 bits) once the
       stream stage is idle, which frees the network for the next side.
   * - Stream out
     - ``DEPTH`` + 1
     - One tag is issued per cycle while the registered copy of
       ``wr_ready`` is high. The buffer is read at the bundle's base plus the
       tag's index, and the
       word is launched on ``wr_data`` with its row, bank and ``wr_last`` two
       edges after its issue.

The key is the offset with bit 19 inverted (offset binary) for asks, and the
complement of that for bids, so that an unsigned compare puts the best price
first on both sides. With a reference tick of 1000, bids at 1000, 999 and 998
have offsets 0, -1 and -2, offset-binary keys 0x80000, 0x7FFFF and 0x7FFFE,
and bid keys 0x7FFFF, 0x80000 and 0x80001. The bid at 1000 is level 0.

The tag is ``{sorter[1:0], entry[2:0]}``. Sorter *k* takes the arrival indices
8\ *k* to 8\ *k* + 7 and therefore receives consecutive records, each a
one-way linear insertion sorter of ``DEPTH``/4 = 8 entries (DL-Sort,
Section II.A). The network compares ``{key, tag}``, so equal keys stay in
arrival order. Empty sorter entries and network pads are all ones and sort
last without a valid flag. Only a level with the greatest key and tag can tie
with them, and every entry in that tie carries the same tag.

The insertion decision is the lane's critical path. The decision for a record
is made in the cycle before its insert, while the record ahead of it is
inserted. Each entry compares the new key with its own and its neighbour's
registered contents and with the key being inserted, and the insert in
progress selects among the results. The one-cycle insert loop is then a
registered select and the 3:1 mux of each entry (hold, shift or new key), so
the next record still sees the entry just written. An entry makes room when it
is empty or holds a strictly greater key, so a new key goes behind stored
equal keys (Parhami and Kwai, Section 3.1). Each sorter has its own probe and
insert key registers, which drive eight entries at ``DEPTH`` 32.

The register file's 128 words are used as floor(128 / ``DEPTH``) regions of
``DEPTH`` words, taken in turn by successive sides: four regions at ``DEPTH``
32, three from 36 to 40 and two from 44 to 64. A side starts only into empty
sorters and a region that has been released. A region is released when the
last word of its side is launched to the bank, not when it is issued, because
a stalled word is read again from the buffer. With four regions a side never
waits for the side two before it to stream out.

The lane counts the level records of a side, out-of-range ones included, so
an out-of-range level counts toward the ``DEPTH`` limit. Levels beyond the
``DEPTH``-th are dropped with ``err_depth`` (``STATUS.DEPTH``), and no tag is
reused. A level whose offset is out of range is dropped with ``err_range``
(``STATUS.RANGE``), and its end marker still closes the side. The lane writes
``DEPTH`` words for every side, and ranks beyond the levels kept are written
as empty words to avoid old contents surviving a rebuild.

An abort word closes the side in progress with no level kept, so all its words
are written as empty, and closes the ask side the same way in the next cycle
if the abort came in the bid side. ``book_freed`` pulses in the cycle in which
the ask side's ``wr_last`` word is launched, aborted books included.

2.4 Merge time and rebuild rate
-------------------------------

Equation (1) of DL-Sort gives the number of merge steps from *P* bundles to
*E* entries.

.. math::

   N_s = \frac{2\log_2 E - \log_2 P + 1}{2}\,\log_2 P

With *E* = 32 and *P* = 4 this is (10 - 2 + 1) / 2 x 2 = 9 steps, and with
*E* = 64 it is 11. With the load cycle the network is busy for 10 cycles a
side at ``DEPTH`` 32, which is hidden behind the next side's insert.

The lane's intake sets its rate. A side takes ``DEPTH`` record cycles, and 4
more pass after its end marker before the next side may start, while the close
reaches the merge network and the sorters are cleared. The next book's header
is taken in one of those 4 cycles. The lanes alone therefore give
the rates in the following table.

=======  ==================  ====================  =======
DEPTH    Cycles a book       Levels/cycle, 1 lane  4 lanes
=======  ==================  ====================  =======
32       2 x (32 + 4) = 72   0.89                  3.56
64       2 x (64 + 4) = 136  0.94                  3.76
=======  ==================  ====================  =======

These are bounds. Header cycles at the decoder, records of one lane that meet
in a beat, gaps in the replay and bank contention all lower the rate, and the
fixed cost of each side weighs more on a short side. The target is 3.0 levels
per cycle on the testbench's ``workload`` run. It replays 32 books of 28 to 32
levels a side in random slot order, four open at a time with one record of each
in every beat, and a new book starts as soon as one ends. Updater requests go,
in about 40% of cycles, only to slots whose book has already been rebuilt, and
consumer reads, in about 20% of cycles, to any level word. The rate counts
2 x ``DEPTH`` level words a book, empty ranks included, over the cycles from the
first accepted beat to the last busy bit falling. The book sizes and the
arrangement decide the figure: full 32-level books in four staggered streams
give about 2.98 levels per cycle. The rate is recorded in the README's results
table.

2.5 Level bank
--------------

Sixteen ``fakeram_256x64`` macros hold 32 x 2 x 64 = 4,096 level words. The
bank index and row follow Interfaces, Section 5. The consecutive levels of a
side lie in 16 different banks, and each side starts on a bank set by its slot
and side. Each macro's address, data, write enable and chip enable come
straight from flops placed at its pins, and its read data is captured in a flop
beside it. Every bank's write path has the same latency, one pin register from
grant to macro, so writes reach the banks in grant order. With one updater
request in arbitration at a time, this keeps one slot's requests in transfer
order.

Six requesters share the banks: the four lane write ports, the updater and the
consumer. Their priority at each bank is given in the following table.

========  ====================================  ==================================================
Priority  Requester                             Rule
========  ====================================  ==================================================
1         Consumer read                         Always granted
2         Contention buffer dispatch, or lane   One global least-recently-granted order among
          writes                                lanes. A lane write that loses its bank enters
                                                the contention buffer.
3         Updater                               In A0, granted only when no lane write and no
                                                dispatch wants its bank. One request is in
                                                arbitration at a time.
========  ====================================  ==================================================

Each lane's words are registered at the bank's pins and enter a five-entry
skid queue, and arbitration takes from the queue heads. A queue's ready is
registered and is high while its occupancy after the cycle is at most one. A
word pushed at edge *e* was allowed by ready in cycle *e* - 4 (the ready flop,
the lane's registered copy, the lane's output register and the bank's port
register), so four entries stay free behind it.

Every cycle is either a lane cycle or a dispatch cycle. The arbitration is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Rule
   * - Cycle kind
     - A dispatch cycle while the registered dispatch flag is set and the
       contention buffer holds an entry, a lane cycle otherwise. The cycle
       after the buffer empties is the first lane cycle after the dispatch.
   * - Lane cycle
     - Every lane with a queue head takes part, and each head taken leaves
       its queue. A lane write wins its bank when no lane earlier in the order
       wants that bank and the consumer does not read it. Otherwise it loses
       into the contention buffer, the *k*-th losing lane into the *k*-th
       free entry.
   * - Order
     - Lanes that won a bank move below every lane that did not, keeping
       their own order. After reset the order is lane 0 to lane 3.
   * - Dispatch cycle
     - No lane write is taken. At each bank that the consumer does not read,
       the lowest-numbered entry that wants it is written.
   * - Updater
     - Granted at its bank when the consumer does not read it and no lane
       head taken in the cycle and no entry in a dispatch wants it.
       ``upd_done`` pulses at the next edge.
   * - Dispatch start
     - Decided in a lane cycle from its outcomes and registered, so that the
       dispatch begins in the next cycle, when fewer than four entries will be
       free after the cycle's losses, or when a lane's last level of a side
       (``wr_last``) is taken, won or lost, while any write of that lane is
       buffered, the last level included.
   * - Dispatch end
     - A dispatch runs until the buffer is empty.
   * - Resume
     - In the first lane cycle after a dispatch, a lane whose last taken write
       lost to another lane is not arbitrated. A lane whose last write lost to
       the consumer resumes at once.

The contention buffer follows the delayed contention buffering of Ortiz and
Andrews (Section 5). It holds eight entries, twice the number of lane ports,
collects losing writes over several cycles and dispatches them in bulk, one
write per free bank per cycle, while lane writes wait in their skid queues.
Ortiz and Andrews dispatch when the buffer is full. Here all four lane writes
can lose in one cycle, because the consumer outranks the lanes (and in A1 an
aged updater does too), so the dispatch starts while four entries are still
free. The last-level trigger counts the last level itself, so that a lone loss
of a book's final write is still dispatched. The resume hold puts two lanes
that walk the banks in step one bank apart, which would otherwise collide on
every level of a side.

Because the consumer reads one bank in at most four consecutive cycles
(Interfaces, Section 8), a dispatch writes at least one entry in every five
cycles. A book is then reported done at most 8 x (4 + 1) + 2 = 42 cycles after
its last write is arbitrated. That bound is derived for the engine's size and
is not model-checked.

Done is tracked per lane for one book. It is armed when the ask side's last
level is taken, won or lost, and ``done_valid`` with ``done_slot`` is launched
one edge after no write of that lane is buffered. The word is then in its
macro. A lane's next book cannot lose a write first, because a dispatch stops
lane writes until the buffer is empty.

The updater's requests enter a five-entry skid queue of the same kind. A
request is loaded into the arbitration register only when that register is
empty, and leaves it when it is granted, or at once for a level at or above
``DEPTH``. The bank therefore takes at most one updater request every two
cycles, and far fewer in A0 while rebuild traffic keeps the request's bank
busy.

The consumer's bank index is added up from ``cons_req_addr`` ahead of the
bank's input flops, unlike every other partition input, because every
arbitration decision of the next cycle compares against it. It is held in
three copies, for the bank slices, the lane heads and the buffer entries. The
adder is timed within the partition's share of the crossing (Section 8.2).

2.6 Consumer read latency
-------------------------

A consumer read is launched on ``cons_rdata`` six edges after the edge that
sampled it, against a limit of seven. The stages are given in the following
table, where *E* is the sampling edge.

=======  ============================================  ================  ==============================
Edge     Stage                                         Place             Main delay
=======  ============================================  ================  ==============================
*E*      ``cons_valid`` and ``cons_addr`` captured     top, north strip  550 ps input delay
*E* + 1  Request and its bank index captured at the    bank, north band  strip to band, bank adder
         bank's port
*E* + 2  Row and chip enable captured in the flops at  bank spines       route of up to 170 um
         the macro pins
*E* + 3  Macro samples the address                     macro             55 ps setup (derated)
*E* + 4  Read data captured beside the macro           bank spines       240 ps clock to output
                                                                         (derated)
*E* + 5  16:1 read-return select, ``cons_rsp_data``    bank, north band  route of up to 170 um
         launched
*E* + 6  ``cons_rdata`` and ``cons_rvalid`` launched   top, north strip  band to strip
*E* + 7  Consumer samples                              outside           550 ps output delay
=======  ============================================  ================  ==============================

The bank spends four edges, from *E* + 1 to *E* + 5, as ``cons_rsp_valid`` in
Interfaces, Section 13 states.

3 Floorplan
===========

3.1 Macros
----------

The macro sizes are those of the kit's LEF abstracts, given in the following
table. Both macros have their signal pins on M4 along the left edge in R0 and
block M1 to M4 over their whole area. Inside a partition only M5 and M6 route
over them.

======================  ===============  ==========  =========  ================================
Macro                   Size (um)        Area (um2)  Halo (um)  Instances
======================  ===============  ==========  =========  ================================
``fakeram_256x64``      16.72 x 42.00    702.2       1.0        16 in ``level_bank``
``fakeregfile_128x64``  8.36 x 33.60     280.9       2.0        1 in each ``sort_lane``
======================  ===============  ==========  =========  ================================

With its halo the register file takes 12.36 x 37.60 = 465 um2.

3.2 Outlines
------------

The first outlines are derived at 0.15 um2 a placed cell and 56% utilization,
spares included. Utilization is the standard-cell area over the core area
outside macros and their halos. The derivation is given in the following table,
in um and um2, where the factor 1.02 adds 2% of spares.

==============  ==========================  ===========  ==========  =============  ===========================
Block           Standard-cell area          Area at 56%  Macros and  First outline  Utilization
                                                         halos
==============  ==========================  ===========  ==========  =============  ===========================
``sort_lane``   24,000 x 0.15 x 1.02        6,610        465         85.0 x 85.0    3,700 / (7,225 - 465)
                = 3,700                                                             = 54.7%
``level_bank``  20,000 x 0.15 x 1.02        5,540        12,730      110.0 x 180.0  3,100 / (19,800 - 12,730)
                = 3,100                                                             = 43.8%
``obr_engine``  9,000 x 0.15 x 1.02         2,500        none        320.0 x 200.0  strips and channels
                = 1,400
==============  ==========================  ===========  ==========  =============  ===========================

A lane needs 6,610 + 465 = 7,075 um2, a square of 84.1 um, rounded to 85.0 um
so that two lanes and a channel match the bank's height (2 x 85 + 10 = 180).

The bank's height is set by its macro columns (Section 3.3). Its first width of
110 um follows from the top's 1.6:1 outline and leaves the bank at 44%. At 56%
it would be (5,540 + 12,730) / 180 = 101.5 um wide. The first floorplan uses
110 um and gives the extra width to the spines, where the lane write buses and
the read returns converge.

The first synthesis at ``DEPTH`` 32 gives 16,815 cells a lane, 23,102 for the
bank and 16,877 for the top (Section 1.1), so the lane is smaller than its
estimate and the bank and the top are larger. The flow sets each outline for
56% from the synthesized area, and the top is rebuilt around the partitions
with the same channels. The placed outlines are given in the run records.

3.3 Level bank
--------------

The sixteen macros stand upright in four columns of four, A to D from west to
east. The macros of a column abut, and a 1.0 um halo surrounds the column. The
height is

  180.0 = 1.0 (halo) + 4 x 42.0 (column) + 1.0 (halo) + 10.0 (north band)

and the width is

  110.0 = 10.00 (west spine) + 2 x 18.72 (columns A and B) + 15.12 (centre
  spine) + 2 x 18.72 (columns C and D) + 10.00 (east spine)

where 18.72 = 16.72 + 2 x 1.0. The macros with their halos take
4 x 18.72 x 170.0 = 12,730 um2. The pin edges face three logic spines, as given
in the following table. Macro rows start at y = 1.0, 43.0, 85.0 and 127.0.

======  ==================  ===========  =============
Column  Macro x (um)        Orientation  Pins face
======  ==================  ===========  =============
A       11.00 to 27.72      R0           west spine
B       29.72 to 46.44      MY           centre spine
C       63.56 to 80.28      R0           centre spine
D       82.28 to 99.00      MY           east spine
======  ==================  ===========  =============

The contents of the spines and the north band are given in the following
table.

============  ==============  ==============================================================
Region        Size (um)       Contents
============  ==============  ==============================================================
West spine    10.00 x 170.0   Pin and read flops of column A, ports and skid queues of
                              lanes 0 and 1
Centre spine  15.12 x 170.0   Pin and read flops of columns B and C, contention buffer,
                              arbiters, the A1 updater-priority flop
East spine    10.00 x 170.0   Pin and read flops of column D, ports and skid queues of
                              lanes 2 and 3
North band    110.0 x 10.0    Read-return selects, updater and consumer port registers,
                              done reporting
============  ==============  ==============================================================

Write data for the outer columns crosses the inner columns on M6, which offers
42.0 / 0.064 = 656 tracks over each macro height. Read data leaves through the
north band.

3.4 Sort lane
-------------

In its R0 frame a lane has all signal pins on its east edge, in the south
half (y from 0 to 42.5 um), which faces the bank near the die's horizontal
centre line. The 189 pins lie on M4 and M6, one per 4.7 M4 tracks over the
42.5 um. The register file stands against the west edge in MY, so that its pins
face inward. Each sorter's entries are placed as a group, with the merge
network and the tag store between the sorters and the pins.

The lanes take the positions in the following table, given with the lower-left
corner of each placed outline. The orientations put each lane's pins on the
bank side, next to the lane ports of the bank.

============  ==========  ============  ===========  ======================
Instance      Position    Origin (um)   Orientation  Pin edge in the die
============  ==========  ============  ===========  ======================
``u_lane0``   south-west  (10, 10)      MX           east, north half
``u_lane1``   north-west  (10, 105)     R0           east, south half
``u_lane2``   south-east  (225, 10)     R180         west, north half
``u_lane3``   north-east  (225, 105)    MY           west, south half
``u_bank``    centre      (105, 10)     R0           all four
============  ==========  ============  ===========  ======================

3.5 Top
-------

The top outline follows from the partitions and the 1.6:1 ratio.

  width 320 = 10 (margin) + 85 (lanes 0 and 1) + 10 (channel) + 110 (bank) +
  10 (channel) + 85 (lanes 2 and 3) + 10 (margin)

  height 200 = 10 (south strip) + 180 (partitions) + 10 (north strip)

The two vertical channels between the lanes and the bank are 10 um wide, and
so is the horizontal channel between the two lanes of a side
(180 - 2 x 85 = 10). The limit is 10 um. Top logic is placed in the strips and
the margins. The south strip holds the ingress decoder and the register port,
and the north strip holds the updater port, the per-key stall, the consumer
port and the busy mask. The channels contain only repeaters and spare groups.
The 6,400 um2 of strips were sized for the top's first estimate of 2,500 um2.
The top synthesizes to almost twice the cells of that estimate, so the strips
are resized with the outlines (Section 12).

A vertical channel carries the records, ready and status of two lanes
(2 x 91 wires) and their clock, reset and scan (2 x 19), about 220 wires. M3,
M5 and M7 give 10 / 0.036 + 10 / 0.048 + 10 / 0.064 = 277 + 208 + 156 = 641
vertical tracks, and the top can also route M7 over the lanes. The lane write
buses cross the channel horizontally between facing pins.

No horizontal layer crosses a partition, so a top net between the west and
east sides runs through a strip. A net that joins the two sides of the bank
and has a pin more than 20 um from either strip gets a repeater at the foot
of that pin's channel before placement repair, and repair then buffers a leg
along the channel and a leg along the strip.

3.6 Pins
--------

The pin edges and counts of each level are given in the following table. East
and west edges of the top carry no pins, because they abut neighbours.

================  ===============================  =====  ========  ===========================
Level             Edge                             Pins   Layers    Ports
================  ===============================  =====  ========  ===========================
``obr_engine``    south                            684    M5, M7    ``snap_``, ``reg_``, clocks,
                                                                    resets, scan
``obr_engine``    north                            280    M5, M7    ``upd_``, ``busy_mask``,
                                                                    ``cons_``, scan bits 8 to 2
``sort_lane``     east, south half (R0 frame)      189    M4, M6    all
``level_bank``    west, y from 42.5 to 137.5       158    M4, M6    lanes 0 and 1
``level_bank``    east, y from 42.5 to 137.5       158    M4, M6    lanes 2 and 3
``level_bank``    north                            259    M5        updater, consumer, done
``level_bank``    south, middle                    23     M5        clock, reset, scan
================  ===============================  =====  ========  ===========================

3.7 Routing layers
------------------

The layers of each level are given in the following table.

==========  ==============================  ================================================
Level       Signals                         Supply
==========  ==============================  ================================================
Partition   M2 to M6                        M1 and M2 rails, M5 and M6 straps, pins on M6
Top         M2 to M7, M7 also over the      M1, M2, M5 and M6 under its own cells, M8 and M9
            partitions                      straps, via stacks to the partitions' M6
==========  ==============================  ================================================

4 Clocking
==========

4.1 Clocks and modes
--------------------

Two clocks and two modes are defined, as given in the following table. The
names are fixed.

============  ============  ===================================  ==================  =================================
Clock         Port          Mode ``func``                        Mode ``shift``      Domain
============  ============  ===================================  ==================  =================================
``core_clk``  ``core_clk``  1.0 ns (1.0 GHz)                     10.0 ns (100 MHz)   everything but the register
                                                                                     handshake, both SRAM types
``reg_clk``   ``reg_clk``   10.0 ns (100 MHz), asynchronous to   10.0 ns (100 MHz)   register port handshake
                            ``core_clk``
============  ============  ===================================  ==================  =================================

The register file's ``wclk`` and ``rclk`` both take ``core_clk``.

4.2 Corners and margins
-----------------------

Timing is signed off at the corners in the following table, with 5% on-chip
variation (derates of 0.95 early and 1.05 late on cells and nets) and an
uncertainty of 30 ps for setup and 8 ps for hold on both clocks in both modes.

=====  ======  ======  ===========
Check  Corner  Supply  Temperature
=====  ======  ======  ===========
Setup  SS      0.63 V  100 C
Hold   FF      0.77 V  0 C
=====  ======  ======  ===========

The SRAMs have typical views only (0.70 V, 25 C), which stand in at all
corners with a 10% derate (0.90 and 1.10). Derated, the macro's clock-to-output
is 218 x 1.1 = 240 ps and its setup and hold are 50 x 1.1 = 55 ps. Figures
that rest on these views are estimates.

4.3 Clock trees
---------------

Registers are clock gated throughout, through the ``clock_gate`` wrapper
around ``ICGx1``. The gate's test enable is ``scan_en``, which keeps all gated
clocks running in shift mode.

Before the tree is built, each gate is cloned by location until a copy drives
at most 16 clock pins within 20 um (half perimeter), and every copy is an
``ICGx3``. The gates then stand at the leaves of the tree, and the tree is
built on the ungated nets only. A gate that drives hundreds of registers gets
a subtree of its own, and its clock pin then runs up to 200 ps ahead of the
registers that launch its enable, which the gate's 50 to 90 ps of setup at SS
cannot absorb.

Each partition builds a ``core_clk`` tree from its clock pin, with an
insertion delay target of 150 ps at SS for both ``sort_lane`` and
``level_bank``. The SRAM clock pins are ungated leaves of the same tree as the
flops at their pins, and the chip enable controls each access. The top builds
its tree from the ``core_clk`` pin to the partitions' clock pins and its own
registers, using the partitions' Liberty views, which carry their insertion
delay. It balances its registers to the partitions' mean sink arrival, and a
path between levels then sees the same clock at both ends.

The top's registers stand in the free regions around the partitions. The
``core_clk`` pin drives one root buffer beside it, and the root feeds a trunk
buffer for each region and a repeater chain to each partition's clock pin.
Every trunk and chain runs along a strip and up or down one channel, never
across a partition, with a repeater every 60 um. Each region gets its own
tree under its trunk, and the trunks are delayed to the latest one. Each
partition's chain is then lengthened until its pin plus the view's insertion
delay meets the mean clock arrival of the top's registers. Each memory clock
pin is taken off the clock before the tree is built and then joins it on the
nearest ungated net above the leaf that clocks its pin flops. ``reg_clk`` has a
small separate tree in the south strip and is not balanced with ``core_clk``.

The flops at the macro pins need care for hold. An ``SDFHx1`` switches in about
30 ps at FF, while a macro input needs 55 ps of hold plus 8 ps of uncertainty,
so each of the 16 x 74 + 4 x 80 = 1,504 macro inputs is about 30 ps short.
Either the macro clock pins are taken from the tree about 40 ps ahead of their
input flops, which the setup slack of these short paths allows, or hold repair
adds a delay cell at each input. The first clock tree of ``level_bank``
decides.

4.4 Crossings
-------------

``reg_req`` is synchronized into ``core_clk`` by a two-flop synchronizer, and
the acknowledge returns through another into ``reg_clk``. ``reg_write``,
``reg_addr`` and ``reg_wdata`` are held stable by the protocol and cross as
qualified data, and so does the read data while ``reg_ack`` is high. These data
paths carry a datapath-only maximum delay of one period of the receiving clock,
because the synchronized request or acknowledge that qualifies them arrives at
least two periods after they are launched. No other signal crosses between the
clocks.

An access opens at the ``reg_clk`` edge after the one that samples ``reg_req``
high. The core makes it within about six ``core_clk`` cycles, and ``reg_ack``
and ``reg_rdata`` are launched at the fourth ``reg_clk`` edge after the one
that sampled ``reg_req`` high, while the core is out of reset.

5 Resets
========

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each is synchronized in its domain by two flops and then acts as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
Because the resets act synchronously, the clock of a domain must run while its
reset is low.

Let *R* be the first edge at which ``core_rst_n`` is sampled high. The
synchronizer and one release register put the top's reset high after edge
*R* + 2, and the same copy drives the partitions' ``core_rst_n`` ports. The
top's logic runs from edge *R* + 3. Each partition registers its reset pin
once more, so that its reset tree starts at a flop, and runs from *R* + 4. A
word that the top accepts at *R* + 4 reaches a partition one edge later. ``snap_ready`` and ``upd_ready`` rise at
*R* + 3, so the first snapshot or updater transfer is at *R* + 4. A consumer
read sampled at *R* + 4 is taken, and one sampled at *R* + 3 or earlier is
ignored. A register access is captured from the same point. The core enters
reset at the third edge after ``core_rst_n`` is sampled low.

A reset of either domain alone has the outcome given in the following table.

==============  ==================  ================================  =================================
Reset alone     First access        Cleared                           Kept
==============  ==================  ================================  =================================
``core_rst_n``  at edge *R* + 4     lanes, bank pipelines, skid       contents of the 16 SRAMs and the
                                    queues, contention buffer, hold   lane buffers
                                    buffer, in-flight queue, busy
                                    bits, counters, registers
``reg_rst_n``   at ``reg_clk``      handshake state                   every core register
                edge *R'* + 2
==============  ==================  ================================  =================================

*R'* is the first ``reg_clk`` edge that samples ``reg_rst_n`` high, so a
register request is first sampled at *R'* + 2.

After a core reset, books that were in flight and held updater requests are
lost, and reads in flight return nothing. The books in flight must be replayed.
While the core is in reset, ``snap_ready`` and ``upd_ready`` are low, a consumer
read is ignored and gets no ``cons_rvalid``, and a register access is not
acknowledged until the core leaves reset, when it is made.

A register reset abandons the handshake in progress. ``reg_ack`` falls and
stays low until ``reg_rst_n`` is released and a new request arrives.

6 Scan
======

The design uses full scan with muxed scan flops (``SDFHx*``). A chain holds at
most 600 flops on one clock. Each lane has 8 chains, the bank 10 and the top
11 of its own, one of which holds the ``reg_clk`` flops. All 53 are brought
out to top ports rather than concatenated, with the bits of ``scan_in`` and
``scan_out`` mapped as in Interfaces, Section 12. No chain ends on a
synchronizer's first stage, because that flop can go metastable in capture.
In shift mode ``scan_en`` is high, all clock gates are open through their test
enable, and both clocks run at 10 ns.

Each chain of the top stays in one strip, with its ports on that strip's
edge, so that no hop crosses the bank. The north strip, which holds the
stall's hold buffer, takes seven chains (bits 8 to 2), and the south strip
takes three (bits 10, 1 and 0) beside the ``reg_clk`` chain on bit 9. Chains are
cut at whole clock leaves, so a strip is filled to 97% of its chains'
capacity, and the south flops nearest the north that do not fit join one
north chain.

The chains and their capacity are given in the following table, with the scan
flops as stitched by location before the clock trees (runs sort_lane-05 and
level_bank-06, ``DEPTH`` 32, and obr_engine-22 on the RTL with the claim).
Spare flops stay out of the chains.

============================  ======  ==================  =============  =========
Level                         Chains  Capacity (flops)    Scan flops     Per chain
============================  ======  ==================  =============  =========
``obr_engine``, ``core_clk``  10      10 x 600 = 6,000    5,404          449-584
``obr_engine``, ``reg_clk``   1       600                 55             55
``sort_lane``, each           8       8 x 600 = 4,800     3,292          411-412
``level_bank``                10      10 x 600 = 6,000    5,619          561-562
============================  ======  ==================  =============  =========

The counts are built up as follows.

* A lane holds its sorter entries (32 x 24 = 768), the merge network
  (32 x 25 = 800), the tag store (32 x 5 = 160), the key registers
  (4 x 43 = 172), the intake queue and its port register (9 x 86 = 774) and
  about 620 decode, convert, stream and port flops. At ``DEPTH`` 64 it mapped
  to 4,997 flops, over its eight chains (run sort_lane-03).
* The bank holds the macro pin flops (16 x 74 = 1,184), the read capture
  (16 x 65 = 1,040), the lane skid queues with their port registers
  (4 x 6 x 77 = 1,848), the updater queue and its port register
  (6 x 77 = 462), the contention buffer (8 x 80 = 640), 25 reset registers
  and about 420 port and control flops.
* The top's 5,459 (synthesis of obr_engine-22) are the stall's hold buffer
  (3,371), the rest of the stall with its in-flight queue (446), the
  decoder's beat, skid and claim registers (806), the lane words
  (4 x 86 = 344) and 492 port, register and status flops, 55 of them the
  ``reg_clk`` flops of the register port.

The A1 changes add up to three flops to a chain of the top and two to a chain
of the bank. The top's chains hold at most 584 flops in A0 (obr_engine-22)
and the bank's at most 576 (level_bank-24).

7 Power and IR drop
===================

7.1 Power
---------

The SRAM power assumed for the IR budget is given in the following table.

======================  ==========  =====  =======
Macro                   Each        Count  Total
======================  ==========  =====  =======
``fakeram_256x64``      3.5 mW      16     56 mW
``fakeregfile_128x64``  4.0 mW      4      16 mW
Total                                      72 mW
======================  ==========  =====  =======

The bank's SRAMs alone draw 56 mW / (0.110 x 0.180 mm2) = 2.8 W/mm2, against
4 mW / 0.0072 mm2 = 0.55 W/mm2 in a lane. Logic power comes from the workload's
activity at the signed-off period and is added at the first power analysis.

7.2 IR budget
-------------

Static IR drop is limited to 3% per rail (VDD and VSS each) from the pad
footprint to any cell. Because the drops of the levels add, the limit is
shared as 2.5% for the top, from the pad footprints to the partitions' M6 pins
and to the top's cells, and 0.5% for each partition, from its M6 pins to its
cells and macros.

7.3 Bumps and feed
------------------

The engine assumes C4 bumps on a 50 um square grid for each rail, with the VSS
grid offset from the VDD grid by 25 um in both directions. No point of the die
is then more than 25 x 1.41 = 35 um from a bump of either rail, and the
320 x 200 um outline holds 64,000 / 2,500 = 25.6 bumps of each rail (24 to 28
with the grid's offset). Each bump lands on a pad footprint of 16 x 16 um. The
top is fed at each M9 strap of the bump's rail that passes under the
footprint.

The top's M8 (horizontal) and M9 (vertical) straps run in VDD and VSS pairs
every 10 um, and every 5 um over the bank. Each pad footprint then has at
least one strap of its rail under it, and at least three over the bank. Via
stacks at the strap crossings reach the partitions' M6 straps.

7.4 Drop estimate
-----------------

The drop figures of Design Review, R10 (1.3% at 1.6 W/mm2 with the grid fed
under its pads, 2.7% fed at one point a bump) are scaled to the bank's power
density.

* Fed under the pad footprints, the drop is 1.3 x 2.8 / 1.6 = 2.3%.
* Fed at one point a bump, it is 2.7 x 2.8 / 1.6 = 4.7%.

The top is therefore fed under each pad footprint, which leaves 0.2% of its
2.5% share. The estimate covers SRAM power only and assumes the bump pitch and
strap density of the reference. The top's drop is analysed on its first
floorplan.

8 Port budgets
==============

8.1 Top ports
-------------

The block owner's budgets for the top ports are given in the following table.
Delays are measured from the clock edge at the mean arrival of the engine's
registers. The last column is what the top keeps between its pin and its port
register after the setup uncertainty. Minimum delays are 0 ps.

=======================  =======================  ==========  ========================  ===============================
Interface                Ports                    Clock       Input and output delay    Left inside
=======================  =======================  ==========  ========================  ===============================
Snapshot ingress         ``snap_``                core_clk    400 ps                    1,000 - 30 - 400 = 570 ps
Updater port, busy mask  ``upd_``, ``busy_mask``  core_clk    450 ps                    1,000 - 30 - 450 = 520 ps
Consumer read port       ``cons_``                core_clk    550 ps                    1,000 - 30 - 550 = 420 ps
Register port            ``reg_``                 reg_clk     5.0 ns                    10,000 - 30 - 5,000 = 4,970 ps
=======================  =======================  ==========  ========================  ===============================

8.2 Partition ports
-------------------

Every partition port is registered on both sides. A path between levels
therefore runs from a flop in one level to a flop in the next, across a
channel or a strip. In func mode the 1,000 ps period is shared as given in the
following table.

==================================================  =========
Share                                               Budget
==================================================  =========
Launching level, clock to its pin                   270 ps
Top, pin to pin                                     430 ps
Capturing level, pin to flop with setup             270 ps
Setup uncertainty                                   30 ps
Total                                               1,000 ps
==================================================  =========

A partition input therefore carries an input delay of 270 + 430 = 700 ps and a
partition output an output delay of 430 + 270 = 700 ps, 70% of the period for
both, with a minimum of 0 ps for hold. Each partition keeps
1,000 - 30 - 700 = 270 ps inside, of which a port flop and its wire to the pin
need about 125 ps at SS. Where the top launches or captures, its register holds
both the level's share and the crossing, 700 ps, which covers the longest
route, from the south strip to the pins of lanes 1 and 3 (about 150 um).

8.3 Shift mode
--------------

Scan ports are timed in shift mode at 10 ns, where the period is shared as
given in the following table.

==================================================  =========
Share                                               Budget
==================================================  =========
Tester, at the top's scan ports                     2,000 ps
Top, scan pin to partition pin                      500 ps
Partition, pin to first flop or last flop to pin    7,470 ps
Setup uncertainty                                   30 ps
Total                                               10,000 ps
==================================================  =========

A partition's ``scan_in`` and ``scan_out`` carry 2,000 + 500 = 2,500 ps (25%),
and the top's scan ports 2,000 ps (20%). The top's own chains keep
10,000 - 30 - 2,000 = 7,970 ps. ``scan_en`` is held at 1 by case analysis in
shift mode and at 0 in func mode. The functional ports keep their budgets in
shift mode, and hold is checked on all paths at FF. In func mode the scan
outputs keep the functional output budget of their level (700 ps in a
partition, 400 ps at the top), because the last flop of a chain is a functional
flop.

9 Respin A1
===========

9.1 Changes
-----------

A0 ships without the two changes in the following table, and both revisions
are delivered.

======  ==================  ==============  ==================================================  ===================
Change  Name                Level           Function in A1                                      Size
======  ==================  ==============  ==================================================  ===================
1       Updater aging       ``level_bank``  The arbiters grant the updater once its request     about 25 gates and
                                            has waited 4 cycles. One count serves the updater,  two flops
                                            not one per bank.
2       Stall flag          ``obr_engine``  ``STATUS`` bit 7 is set when the per-key stall      at most three flops
                                            holds an updater request and is cleared by
                                            writing one
======  ==================  ==============  ==================================================  ===================

Change 1 awaits the approval of the updater's latency owners. Placement,
sizing, the clock tree and the base layers stay frozen. Each change is a script
on the routed A0 database, proved equivalent to the changed RTL and signed off
under the same limits, and the non-metal layers of A1 are identical to A0
(empty layer XOR).

9.2 Hooks in A0
---------------

Each A1 change is new spare logic driving a net that already exists in A0.

* Updater aging. The arbiters' updater-priority input is the kept flop
  ``u_bank.upd_first_q`` in the centre spine, whose D input is driven by the
  kept tie-low cell ``u_bank.u_upd_first_tie``. Constant propagation removes
  neither the flop nor the arbiter logic behind it, so the paths from it to the
  SRAM pin flops of all 16 banks are timed and buffered in A0. A1 cuts the tie
  and drives the D input from a wait count built from spares.
* Stall flag. The read path of ``STATUS`` bit 7 ends at the kept tie-low cell
  ``u_registers.u_status_reserved``. A1 cuts the tie and drives the net from a
  spare flop, set by the event that counts ``UPD_HELD`` and cleared by the
  ``STATUS`` write strobe with write data bit 7. The capture of ``reg_wdata``
  bit 7 and that clear term are therefore kept in A0, although no A0 register
  uses them.

The kept flops and tie cells are listed as intended constants for the
structural checks.

9.3 Spare cells
---------------

Spare groups are added after global placement with tied inputs, at 2.5% of the
standard-cell area so that the cells that clock tree synthesis and repair add
later still leave at least 2%. A spare flop that is used joins the nearest
clock leaf and the local scan chain. A group contains the cells in the
following table. ASAP7 has no 2:1 mux cell, and the group's mux is an
``AO22x1``.

=========  ==========  ==================
Cell       Width (um)  Use
=========  ==========  ==================
NAND2x1    0.324       NAND
NOR2x1     0.324       NOR
AOI22x1    0.540       AOI
AO22x1     0.486       mux
INVx1      0.162       inverter
BUFx2      0.270       buffer
SDFHx1     1.350       scan flop
Group      3.456       0.933 um2
=========  ==========  ==================

Every core point must lie within 30 um of a group. On a square grid that
needs a pitch of at most 30 x 1.41 = 42.4 um, and along a 10 um strip or
channel a spacing of at most 2 x √(30² - 5²) = 59 um. The area rule sets
the count, as given in the following table.

==============  ======================  ======  ==============================================
Level           Spare area              Groups  Placement
==============  ======================  ======  ==============================================
``sort_lane``   3,700 x 0.025 = 92.5    100     10 x 10 grid, 8.5 um pitch
``level_bank``  3,100 x 0.025 = 77.5    84      spines and north band, no point more than 24 um
                                                across from a spine's middle
``obr_engine``  1,400 x 0.025 = 35.0    38      strips, channels and margins, at most 59 um
                                                apart
==============  ======================  ======  ==============================================

Change 1 draws on about five groups in the centre spine, and change 2 on the
groups of the south strip next to the register port.

10 Targets
==========

The targets are given in the following table. None is relaxed.

========================  ==================================================  ==============  ==============================
Target                    Limit                                               Level           Checked by
========================  ==================================================  ==============  ==============================
Setup and hold            Slack of 0 ps or more in func and shift, at SS and  every level     sign-off timing with extracted
                          FF, in A0 and A1                                                    parasitics and 5% OCV
SLVT cells                At most 28% of cells                                every level     flow report on the final
                                                                                              netlist
Static IR drop            At most 2.5% a rail at the top and 0.5% in each     every level     sign-off IR at the workload's
                          partition                                                           power
Spare cells               At least 2% of standard-cell area, every core       every level     project script on the placed
                          point within 30 um of a group                                       design
Scan chains               At most 600 flops and one clock a chain             every level     scan shift simulation
Starting utilization      56%, spares included                                every level     floorplan check in CI
Rebuild rate              At least 3.0 levels per cycle                       ``obr_engine``  ``workload`` run
Consumer latency          Six cycles, limit seven                             ``obr_engine``  top bench
Respin layers             Only metal and via layers differ from A0            A1              layer comparison
========================  ==================================================  ==============  ==============================

11 Verification
===============

The reference model is the bench's scoreboard. For each book it predicts the
sorted sides and the bank contents after the rebuild, and it predicts the
updater's and the consumer's read data. The self-checking top bench is written
from this specification and the interface document by someone other than the
RTL's author. Its runs are selected by ``+test=NAME``, where a list of names
separated by commas runs each in turn from both resets. They take at most 40 s
in total and are given in the following table. Every run also checks that at
most eight books are busy at once.

===============  ==========================================================================
Run              Checks
===============  ==========================================================================
``workload``     32 books of 28 to 32 levels a side in random slot order, four open at a
                 time. Updater requests go, in about 40% of cycles, only to slots whose
                 book has already been rebuilt, and consumer reads, in about 20% of
                 cycles, to any level word (Section 2.4). Prints
                 ``FIGURE rebuild_levels_per_cycle`` and gives the activity for power.
``stalls``       Updater requests racing headers on several books are held in order while
                 updates to other books complete
``collisions``   Consumer and updater meeting on one word or bank, with the outcomes of
                 Interfaces, Section 9
``poll_limit``   A consumer reading one bank four cycles in a row during rebuilds
``four_losses``  Four lane writes losing in one cycle
``late_loss``    One loss late in a side, and the final ask level of the final book as the
                 only loss
``lockstep``     Two pairs of books whose sides start on the same bank in the same cycle
                 (slots 8 apart), printing its own rate, which must exceed the 2.75
                 levels per cycle of pairs that stay in step (Design Review, R5)
``prices``       Prices on both sides of the reference tick on both sides of the book, and
                 equal prices in arrival order
``host_errors``  Out-of-range end marker, ``DEPTH`` + 1 levels, orphan level, fifth open
                 book, restart of an open book, and the ``STATUS`` bits
``upd_race``     An updater write transferred just before its slot's header lands before
                 the rebuilt level, also when it is held on its way to a bank that the
                 consumer and lane writes keep busy
``upd_stream``   A header whose slot gets an updater request every 1 to 8 edges is claimed
                 within 24 edges, and six books behind it follow
``race_fill``    Eight busy books, each raced from *C* to *C* + 3, leave ``upd_ready`` high
                 for requests to idle slots, and a ninth and tenth header wait
``core_reset``   Core reset alone in mid-traffic, bank contents kept, access at the first
                 edge after it ends
``reg_reset``    Register reset alone in mid-handshake, access at the first edge after it
                 ends
===============  ==========================================================================

The ordering between rebuild writes, the contention buffer, busy clear and held
updater requests is the bank's protocol. It is model-checked in Murphi at two
lanes, two slots, two banks, a two-entry (and a four-entry) contention buffer
and two levels a side. Order-Book Rebuild Engine: Bank Protocol Models states
what the models leave out and what they found, and its rules are part of
Sections 2.2 and 2.5. Each counterexample becomes a bench run, and Design
Review lists the runs that exist.

Sign-off adds line, branch and toggle coverage and mutant detection on the
bench. The project's scripts add a shift simulation through each chain, a
four-state simulation in which no control output is unknown after reset, and
flat timing across the hierarchy.

12 Open items
=============

The following figures come only from synthesis, placement or analysis, and
this document is updated when they are known.

* The rebuild rate at ``DEPTH`` 32 is recorded with the ``workload`` run in the
  README's results table.
* The placed outlines at ``DEPTH`` 32 are 73.0 x 73.2 um for the lane (run
  sort_lane-04), 116.1 x 194.4 um for the bank (run level_bank-05) and
  345.55 x 217.08 um for the top (runs obr_engine-01 to -04, where the
  arithmetic is given). Sections 3.2 to 3.5 still give the first estimates.
* The top's grid as built differs from Section 7.3: pdngen clears M7 and M8
  over each partition for the via stacks to its M6 straps, so M9 pairs run
  every 5 um over the whole die rather than only over the bank, and the top
  has no M6 stripes (run obr_engine-01). The drop of that grid has not been
  analysed.
* The insertion delay reached by each partition's clock tree, and the fix for
  hold at the macro inputs.
* The top's IR drop on its first floorplan, with logic power from the
  workload, and sign-off IR at every level. Neither has been run.
* The SLVT share of each level after routing.
