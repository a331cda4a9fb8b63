.. ============================================================================
.. interface.rst
.. Ports, registers and access rules of obr_engine
.. ============================================================================

=====================================
Order-Book Rebuild Engine: Interfaces
=====================================

1 Conventions
=============

All ports of ``obr_engine`` are registered at the top. An input is captured by a
flip-flop at the rising edge of its clock, and an output is launched by a
flip-flop. Edges are rising edges of ``core_clk`` unless a port is on
``reg_clk``. A valid/ready transfer takes place at an edge at which both are
high. ``DEPTH`` is the number of levels per side (package ``obr_pkg``). A level
address is ``{slot[4:0], side, level[5:0]}``. Side 0 is bid and side 1 is ask,
and level 0 is the best price of its side.

2 Top-level ports
=================

The ports of ``obr_engine`` are listed in the following table. The edge is
where the pin lies on the outline.

========================  ====  =====  ========  ==================================================
Port                      Dir   Width  Edge      Function
========================  ====  =====  ========  ==================================================
``core_clk``              in    1      south     Core clock, 1.0 GHz
``core_rst_n``            in    1      south     Core reset, active low, asynchronous to any clock
``reg_clk``               in    1      south     Register port clock, 100 MHz
``reg_rst_n``             in    1      south     Register port reset, active low
``scan_en``               in    1      south     Scan shift enable
``scan_in``               in    53     south     Scan chain inputs, bits 8 to 2 on the north edge
``scan_out``              out   53     south     Scan chain outputs, bits 8 to 2 on the north edge
``snap_valid``            in    1      south     Snapshot beat valid
``snap_ready``            out   1      south     Snapshot beat ready
``snap_data``             in    512    south     Four snapshot records
``reg_req``               in    1      south     Register request (four-phase)
``reg_ack``               out   1      south     Register acknowledge
``reg_write``             in    1      south     1 for a write, 0 for a read
``reg_addr``              in    8      south     Register word address
``reg_wdata``             in    32     south     Write data
``reg_rdata``             out   32     south     Read data, valid while ``reg_ack`` is high
``upd_valid``             in    1      north     Updater request valid
``upd_ready``             out   1      north     Updater request ready
``upd_write``             in    1      north     1 for a write, 0 for a read
``upd_addr``              in    12     north     Level address
``upd_wdata``             in    64     north     Level word to write
``upd_rvalid``            out   1      north     Updater read data valid
``upd_raddr``             out   12     north     Level address of the read data
``upd_rdata``             out   64     north     Read data
``busy_mask``             out   32     north     Busy bit of each slot
``cons_valid``            in    1      north     Consumer read valid
``cons_addr``             in    12     north     Level address
``cons_rvalid``           out   1      north     Consumer read data valid
``cons_rdata``            out   64     north     Consumer read data
========================  ====  =====  ========  ==================================================

3 Snapshot records
==================

A beat carries four 128-bit records, record *i* in ``snap_data[128*i+127:128*i]``.
Records of a beat are taken in the order 0 to 3. A record whose valid bit is
low is skipped. The record fields are given in the following table.

=========  ===========  =============================================================
Bits       Field        Meaning
=========  ===========  =============================================================
127        valid        The record is present
126        header       1 for a header record, 0 for a level record
125        empty        With end marker: the record closes its side and carries no level.
                        Its price is ignored, and it counts toward neither the ``DEPTH``
                        limit nor ``STATUS.RANGE``
124:120    slot         Book slot, 0 to 31
119        side         0 bid, 1 ask (level records)
118        end          End marker: the record is the last of its side
117:96     reserved     Written as zero, ignored
95:64      price        Price in ticks, unsigned; in a header, the reference tick
63:32      quantity     Quantity of the level
31:12      reserved     Written as zero, ignored
11:0       count        Order count of the level
=========  ===========  =============================================================

A book's snapshot is one header followed by the bid side's level records and
then the ask side's, each side closed by a record with the end marker. An
empty side is one record with the end marker and the empty bit set. The
engine takes the side of a level record from its place in this order, and the
side bit is not checked. A side carries at most ``DEPTH`` level records, the
best ones of the side.

Records of different books can interleave within and across beats. Records
of one book arrive in order. At most four books are open (header accepted,
ask side not yet closed) at any time.

4 Level words
=============

A level is stored as a 64-bit word ``{offset[19:0], quantity[31:0], count[11:0]}``.
The offset is the level's price minus its book's reference tick, in two's
complement. A word of all zeros is an empty level.

The offset must lie in -524,288 to 524,287. A level record outside that range
is dropped, and ``STATUS.RANGE`` is set. Its end marker still closes the side.

After a rebuild, levels 0 to ``DEPTH``-1 of each side hold the side's levels in
price order: ascending for asks and descending for bids. Levels of equal price
keep their arrival order. Levels beyond the number received are empty.

5 Level bank address map
========================

The 4,096 level words are held in 16 single-port banks of 256 words. The bank
and row of a level address are

* bank = (level[3:0] + {slot[2:0], side}) mod 16
* row = {slot[4:0], side, level[5:4]}

so the consecutive levels of a side lie in 16 different banks.

6 Rebuild and busy mask
=======================

A header is claimed at edge *C* when it is the first pending record of its
beat and, in the cycle before *C*,

* its slot has no open book and its busy bit is clear,
* no request for the slot that was held for its busy bit is still waiting,
* fewer than eight slots are busy or hold such requests,
* a lane can take it. A lane holds at most two books.

The book's busy bit rises at *C* and falls when every level word of the book
(2 x ``DEPTH`` words) is in the banks. ``busy_mask`` is launched one edge after
the busy bit changes, so its bit is launched high at edge *B* = *C* + 1 and
first sampled high at *B* + 1. At most eight books are busy at once.

An updater request for the slot transferred at or before *C* - 1 is earlier than
the header, and one transferred at *C* or later is later. The claimed header is
taken by the lowest-numbered free lane once every earlier request for its slot
is in its bank, held requests included. Later requests never extend this wait,
and with no earlier request outstanding the header is taken at *C*. Later requests are held and made after the rebuild.

A header that would otherwise wait for ever is handled as follows. These
cases violate the record rules of Section 3, set a sticky status bit, and
leave a book to be replayed.

* The header names a book that is still open. The open book is closed at
  once, its remaining sides written as empty, and ``STATUS.RESTART`` is set.
  The header then waits for that book's busy bit to fall.
* Four books are open and the header names a fifth. The open book in the
  lowest-numbered lane is closed in the same way, and ``STATUS.OPEN_LIMIT`` is
  set.

A level record for a slot with no open book is dropped and sets
``STATUS.ORPHAN``. A level record beyond the ``DEPTH``-th of its side is
dropped and sets ``STATUS.DEPTH``. Its end marker still closes the side. Level records dropped for their offset
count toward that limit. A record beyond the ``DEPTH``-th sets only
``STATUS.DEPTH``, whatever its offset.

7 Updater port
==============

A request is transferred when ``upd_valid`` and ``upd_ready`` are high. A write
stores ``upd_wdata`` at ``upd_addr``. A read returns the word with
``upd_rvalid`` high, its address on ``upd_raddr`` and the data on
``upd_rdata``, for exactly one cycle and with no back-pressure.

A request for a slot whose busy bit is set is moved into the hold buffer, and
requests for other slots pass it. A request for a slot that has a held request
is held too, so requests to one slot complete in order. A request that is not
held but cannot go on in the cycle in which it is decided, because the bank's
updater stop is low, the engine's eight-entry record of requests on their way
to the banks is full, or a held request leaves in that cycle, waits in the same
buffer behind the older requests of its slot. Such a request is earlier than
any header claimed after it and may leave while its slot is busy. A request
held for a busy slot leaves in order once the busy bit falls. The hold buffer
has 35 places, counting the two request registers at the port. ``upd_ready`` is
low only while the hold buffer is full, while the engine is in reset, or while
``CONTROL.UPD_ENABLE`` is low.

The bank takes at most one updater request every two cycles. In revision A0
lane writes and dispatches go first at every bank, so while rebuild traffic
keeps a request's bank busy the rate is far lower (the testbench saw about one
request every ten cycles under full rebuild load). An updater that sends
faster than that fills the hold buffer, and ``upd_ready`` then falls.

A request for a slot may be transferred up to edge *B* + 2, where *B* is the
edge that launches the slot's bit high on ``busy_mask``, and none from *B* + 3
until the bit falls. A newly busy book therefore gets at most four racing
requests (at *B* - 1 to *B* + 2). With eight books busy, their 32 racing
requests leave three places, so a request for an idle slot is still taken.
An updater that keeps this rule may lower ``upd_valid`` without a transfer.

Requests to different slots can complete out of order. Reads and writes to
one slot complete in the order in which they were transferred.

While ``upd_rvalid`` is low, ``upd_raddr`` and ``upd_rdata`` hold the last
response, and they are zero after a core reset until the first one. The
updater must sample them only with ``upd_rvalid``.

An access to a level at or above ``DEPTH`` reaches no bank. A write is dropped
and a read returns zero.

8 Consumer read port
====================

A read is made by ``cons_valid`` high with ``cons_addr``. There is no ready.
The word is launched on ``cons_rdata`` with ``cons_rvalid`` high at the sixth
edge after the edge that sampled the request, so a read sampled at edge *E* is
sampled by the consumer at edge *E* + 7. A read of a level at or above
``DEPTH`` returns zero. While ``cons_rvalid`` is low, ``cons_rdata`` holds the
last word, and it is zero after a core reset until the first read returns.

Consumer reads have priority at every bank. The consumer must not read one
bank in more than four consecutive cycles. A fifth consecutive cycle with a
read of the same bank starves lane writes and updater requests.

9 Order where requests meet
===========================

The outcome where requests meet on one address or resource is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Consumer read and updater write, same word
     - Order is free. The read returns the old or the new word.
   * - Consumer read of a busy book
     - The word the bank holds at the time, old, rebuilt or empty
   * - Updater request for a busy slot
     - Held, then made after the rebuild in transfer order
   * - Updater request transferred before the edge *C* at which a header
       of its slot is claimed
     - The header waits until the request is in its bank, held requests
       included
   * - Updater request transferred at *C* or later
     - The request counts as later. It is held and made after the rebuild.
   * - Two updater requests to one slot
     - Made in transfer order
   * - Lane writes to one bank in one cycle
     - The lane earliest in the least-recently-granted order wins, the others
       enter the contention buffer
   * - Lane write and consumer read, same bank
     - The consumer wins, the lane write is buffered
   * - Lane write or dispatch and updater request, same bank
     - In revision A0 the lane write or the dispatch wins, and the updater
       request waits
   * - Register access during core reset
     - Not acknowledged until the core leaves reset, then made
   * - Register access during register reset
     - Abandoned, no register changes
   * - Access to a level at or above ``DEPTH``
     - Write dropped, read returns zero

10 Resets
=========

``core_rst_n`` and ``reg_rst_n`` are each synchronized in their own domain by two
flip-flops and then act as synchronous resets. Let *R* be the first edge at
which ``core_rst_n`` is sampled high after a reset. The core leaves reset at
edge *R* + 4. No transfer is accepted at an edge before that: ``snap_ready``
and ``upd_ready`` are low, and a consumer read sampled before *R* + 4 is
ignored and gets no ``cons_rvalid``.

A reset of ``core_clk`` alone clears the lanes, bank pipelines, contention
buffer, hold buffer, busy bits, counters and registers. Bank contents are kept.
Books in flight and held updater requests are lost, and reads in flight
return nothing. Books in flight must be replayed.

Each reset must be held low for at least four cycles of its clock, and the
clock must run during reset. The core enters reset at the third edge after
``core_rst_n`` is sampled low. At power-up, ``core_rst_n`` is released only
after the third ``reg_clk`` edge at which ``reg_rst_n`` is sampled low.

A reset of ``reg_clk`` alone abandons a handshake in progress: ``reg_ack`` falls
at the second ``reg_clk`` edge after ``reg_rst_n`` is sampled low and stays low
until a new request arrives. The core's registers are not changed by it, with
one exception: a write that the core has already captured is still made. A
request held high through the reset is taken as a new request once the reset
ends. Let *R'* be the first ``reg_clk`` edge that samples ``reg_rst_n`` high. A
request is first sampled at edge *R'* + 2.

11 Register port
================

An access is a four-phase handshake on ``reg_clk``. The host sets ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The engine makes the access
in ``core_clk`` and raises ``reg_ack``. Read data is valid on ``reg_rdata`` while
``reg_ack`` is high. The host lowers ``reg_req`` and the engine then lowers
``reg_ack``. Address and data must stay stable while ``reg_req`` or ``reg_ack``
is high.

The registers are given in the following table. Addresses and bits not
listed read zero and ignore writes (``CONTROL`` bits 31:2, ``STATUS`` bits
31:8). ``reg_rdata`` is undefined during the acknowledge of a write, and
``reg_clk`` may stop between accesses while ``reg_rst_n`` is high.

=======  ==============  ======  =====================================================
Address  Name            Access  Contents
=======  ==============  ======  =====================================================
0x00     CONTROL         RW      bit 0 SNAP_ENABLE (reset 1), bit 1 UPD_ENABLE (reset 1)
0x01     STATUS          RW1C    Sticky error bits, see below
0x02     BUSY            RO      Busy bit of each slot
0x03     BOOKS_DONE      RO      Books reported done since reset, aborted ones included, wraps
0x04     RECORDS         RO      Valid records in beats accepted since reset, wraps
0x05     UPD_HELD        RO      Updater requests that found their slot busy, wraps
0x06     INFO            RO      bits 7:0 DEPTH, bits 15:8 lanes (4), bits 23:16 banks (16)
=======  ==============  ======  =====================================================

With SNAP_ENABLE low, ``snap_ready`` is held low. With UPD_ENABLE low,
``upd_ready`` is held low. Beats already accepted and requests already
transferred still complete. The STATUS bits are given in the following table.
Each is set by its event and cleared by writing one to it.

===  ============  ==========================================================
Bit  Name          Set when
===  ============  ==========================================================
0    DEPTH         A level record beyond the ``DEPTH``-th of its side was dropped
1    RANGE         A level record with an offset out of range was dropped
2    ORPHAN        A level record for a slot with no open book was dropped
3    OPEN_LIMIT    A header for a fifth open book closed the open book in the lowest-numbered lane
4    RESTART       A header named a book that was still open
5    HOLD_FULL     The hold buffer was full (busy slots or a stopped bank queue). Set in
                   every cycle in which it is full, so a clear while it stays full is
                   undone at once
6    Reserved      Reads 0
7    Reserved      Reads 0 in revision A0, kept for revision A1
===  ============  ==========================================================

12 Scan
=======

Scan chains are stitched after placement and shift on ``core_clk`` with
``scan_en`` high, except a chain of the top that holds the ``reg_clk`` flops and
shifts on ``reg_clk``. The bits of ``scan_in`` and ``scan_out`` are shared out as
given in the following table.

================  ==========================
Bits              Chains
================  ==========================
10:0              The top's own logic
18:11             ``u_lane0``
26:19             ``u_lane1``
34:27             ``u_lane2``
42:35             ``u_lane3``
52:43             ``u_bank``
================  ==========================

13 Partition interfaces
========================

Every port between partitions is registered on both sides. A valid/ready
pair between partitions therefore works as a push with a registered stop. The
sender transfers a word at every edge at which its valid is high, and launches
a new word only while its own registered copy of ready is high. The receiver
lowers ready early enough that its queue takes the words in flight. The round
trips are given in the following table, and the bit order of each per-lane
vector of ``level_bank`` in its port table.

==================================  ==========================================================
Pair                                Round trip
==================================  ==========================================================
``rec_valid``, ``rec_ready``        The lane's intake takes records that arrive up to two
                                    cycles after ``rec_ready`` falls.
``wr_valid``, ``wr_ready``          ``wr_valid`` high in cycle *c* needs ``wr_ready`` high in
                                    cycle *c* - 2.
``lane_wr_*``, ``upd_req_*``        A word reaches the bank's skid queue at the fourth edge
                                    after the ready that allowed it was launched (ready
                                    flop, sender's copy, sender's output register, bank
                                    port register). The queue has five entries, and ready
                                    is high only while at most one is used, so four stay
                                    free for the words in flight.
==================================  ==========================================================

``sort_lane`` ports:

====================  ====  =====  ==========================================================
Port                  Dir   Width  Function
====================  ====  =====  ==========================================================
``core_clk``          in    1      Core clock
``core_rst_n``        in    1      Synchronous reset from the top, active low
``scan_en``           in    1      Scan shift enable
``scan_in``           in    8      Scan chain inputs
``scan_out``          out   8      Scan chain outputs
``rec_valid``         in    1      Record from the decoder
``rec_ready``         out   1      Registered stop for records
``rec_data``          in    86     ``{kind[1:0], slot, side, end, empty, price, quantity, count}``
``book_freed``        out   1      Pulse: the ask side's ``wr_last`` word is launched
``err_depth``         out   1      Pulse: a level beyond ``DEPTH`` was dropped
``err_range``         out   1      Pulse: a level with an offset out of range was dropped
``wr_valid``          out   1      Level write to the bank
``wr_ready``          in    1      Registered stop for level writes
``wr_data``           out   72     ``{row[7:0], word[63:0]}``
``wr_bank``           out   4      Bank index
``wr_last``           out   1      Last level of a side
====================  ====  =====  ==========================================================

The record kinds are 0 level, 1 header (price holds the reference tick) and 2
abort (close the open book, its remaining sides empty). An abort word carries
the kind and the slot of the open book, and zeros elsewhere. A lane writes
``DEPTH`` words for every side, bid side first, aborted books included. It
pulses ``book_freed`` once for every book, in the cycle in which the ask side's
``wr_last`` word is launched, aborted books included. The lane ignores the side
and slot fields of level records, and takes the side from the order of the
records and the slot from the header.

``level_bank`` ports:

========================  ====  =====  ======================================================
Port                      Dir   Width  Function
========================  ====  =====  ======================================================
``core_clk``              in    1      Core clock
``core_rst_n``            in    1      Synchronous reset from the top, active low
``scan_en``               in    1      Scan shift enable
``scan_in``               in    10     Scan chain inputs
``scan_out``              out   10     Scan chain outputs
``lane_wr_valid``         in    4      Level write of each lane, lane k at bit k
``lane_wr_ready``         out   4      Registered stop of each lane, lane k at bit k
``lane_wr_data``          in    288    ``{row, word}`` of each lane, lane k at bits 72k+71:72k
``lane_wr_bank``          in    16     Bank index of each lane, lane k at bits 4k+3:4k
``lane_wr_last``          in    4      Last level of a side, lane k at bit k
``done_valid``            out   4      Pulse: the book of lane k (bit k) is in the banks
``done_slot``             out   20     Slot of that book, lane k at bits 5k+4:5k
``upd_req_valid``         in    1      Updater request from the stall
``upd_req_ready``         out   1      Registered stop for updater requests
``upd_req_write``         in    1      1 for a write
``upd_req_addr``          in    12     Level address
``upd_req_wdata``         in    64     Word to write
``upd_done``              out   1      Pulse: one updater request has reached its bank or was dropped
``upd_rsp_valid``         out   1      Updater read data valid
``upd_rsp_addr``          out   12     Its level address
``upd_rsp_data``          out   64     Its data
``cons_req_valid``        in    1      Consumer read
``cons_req_addr``         in    12     Level address
``cons_rsp_valid``        out   1      Consumer read data valid, four edges after sampling
``cons_rsp_data``         out   64     Consumer read data
========================  ====  =====  ======================================================
