.. ============================================================================
.. integration.rst
.. Notes for placing obr_engine on the chip
.. ============================================================================

============================================
Order-Book Rebuild Engine: Integration Notes
============================================

1 Hierarchy and views
=====================

``obr_engine`` is a hard macro of about 320 x 200 um (the first estimate of
the Specification, Section 3.5) that contains four instances of ``sort_lane``
and one of ``level_bank``. The chip carries two engines, one for each exchange
feed group, and both are placed copies of the same ``obr_engine`` views.

The Makefile builds the hand-off views of every level, given in the following
table, for revision A0. Revision A1 has not been implemented yet: no A1 patch,
ECO script or view exists, and the column below gives the changes that it is
planned to carry.

================  =====================================  ==================================================
Level             Views                                  Revision A1
================  =====================================  ==================================================
``obr_engine``    GDS, LEF, Liberty, netlist, SPEF, SDC  Metal and via changes for the stall flag
``level_bank``    GDS, LEF, Liberty, netlist, SPEF, SDC  Metal and via changes for updater aging
``sort_lane``     GDS, LEF, Liberty, netlist, SPEF, SDC  Unchanged, the A0 views are delivered again
================  =====================================  ==================================================

Liberty is given at the SS, FF and TT corners, and SDC for the ``func`` and
``shift`` modes. The figures that rest on the SRAMs' typical-only views are
estimates (Order-Book Rebuild Engine: Specification, Section 4.2).

2 Clocks and resets at the boundary
===================================

The engine has two clock inputs, neither of them divided or generated outside.
Every port is on one of them, as given in the following table.

==============  =================================  ============================================
Pin             Frequency                          Ports on it
==============  =================================  ============================================
``core_clk``    1.0 GHz in func, 100 MHz in shift  ``snap_``, ``upd_``, ``busy_mask``, ``cons_``
``reg_clk``     100 MHz, asynchronous to core_clk  ``reg_`` (handshake)
==============  =================================  ============================================

``core_rst_n`` and ``reg_rst_n`` are active low and may be driven
asynchronously. Each is synchronized inside and then acts synchronously, so the
clock of a domain must run while its reset is low. At power-up, ``core_rst_n``
is released only after the third ``reg_clk`` edge at which ``reg_rst_n`` is
sampled low. Each reset can be applied
alone, with the outcome given in Order-Book Rebuild Engine: Interfaces,
Section 10.

3 Port timing
=============

The budgets at the engine's pins are the input and output delays of
Order-Book Rebuild Engine: Specification, Section 8.1, measured from the clock edge at the mean arrival
of the engine's registers. The engine is timed with a ``BUFx2`` driving each
input, 5 fF on each output and 10 fF on the consumer outputs, whose receiver
is across the die. Every port is registered inside, so no path crosses the
engine combinationally. The scan ports are the exception, and are timed in
shift mode only.

4 Pins and layers
=================

Pins lie on the south and north edges only, on M5 and M7. The east and west
edges carry none and may abut neighbours. The edges are given in the following
table.

=====  =====  =========================================================================
Edge   Pins   Ports
=====  =====  =========================================================================
South  686    ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_en``,
              ``scan_in`` and ``scan_out`` except bits 8 to 2, ``snap_``, ``reg_``
North  280    ``upd_``, ``busy_mask``, ``cons_``, ``scan_in[8:2]``, ``scan_out[8:2]``
=====  =====  =========================================================================

The snapshot source (the host replay buffer) should sit next to the south edge,
because the snapshot budget is 400 ps. The engine routes signals on M2 to M7
and its abstract blocks those layers over the whole outline, so chip routing
crosses it on M8 and M9 only where the power grid leaves room.

5 Power
=======

The engine's supply pins are its M8 and M9 straps of ``VDD`` and ``VSS``. The
engine assumes C4 bumps on a 50 um grid for each rail, the VSS grid offset by
25 um in both directions, and a 16 x 16 um pad footprint under each bump, with
the grid fed at the straps under every footprint (Specification, Section 7.3).
A different bump pitch or pad size must be checked against the top's 2.5% share
of the 3% static IR limit. The drop above the pad footprints is outside the
engine's 3%.

6 Scan
======

The engine has 53 scan chains of at most 600 flops, each on one clock,
brought out on ``scan_in[52:0]`` and ``scan_out[52:0]`` rather than
concatenated. The chains of each level are given in the following table.

==========================  ===========  ============
Chains                      Bits         Clock
==========================  ===========  ============
Top, north strip (7)        8 to 2       ``core_clk``
Top, south strip (3)        10, 1 and 0  ``core_clk``
Top, register handshake     9            ``reg_clk``
``u_lane0``                 18 to 11     ``core_clk``
``u_lane1``                 26 to 19     ``core_clk``
``u_lane2``                 34 to 27     ``core_clk``
``u_lane3``                 42 to 35     ``core_clk``
``u_bank``                  52 to 43     ``core_clk``
==========================  ===========  ============

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. The clock
gates follow ``scan_en``, so every flop shifts.

7 Consumer
==========

The consumer reads without a ready and gets the word six cycles later
(Interfaces, Section 8). Consumer reads have priority at every bank, so the
consumer must not read one bank in more than four consecutive cycles. The bank
of a level address is ``(level[3:0] + {slot[2:0], side}) mod 16``
(Interfaces, Section 5). Polling level 0 of one book every cycle breaks the
rule, while a scan across consecutive levels of a side keeps it. The engine
keeps ``DEPTH`` = 32 levels a side, so a read of levels 32 to 63 returns zero.

8 Updater
=========

The updater is expected to read ``busy_mask`` and send no request for a slot
from the third edge after the edge that launches its bit high (Interfaces,
Section 7). Requests that race a rising bit are held inside and made after the
rebuild, in order. The bank takes at
most one updater request every two cycles, and far fewer while a rebuild keeps
the request's bank busy. If the updater keeps the rule and stays within that
rate, ``upd_ready`` falls only in reset or when ``CONTROL.UPD_ENABLE`` is
low. Read data returns with its address on ``upd_raddr``, because reads to
different slots can complete out of order (Interfaces, Section 7).

9 Revisions A0 and A1
=====================

A1, not yet implemented (Section 1), is to differ from A0 in metal and via
layers only. The pins, the outline and the
port budgets are the same, so A1 drops into an A0 floorplan. The visible
differences are the following.

* ``STATUS`` bit 7 reads 0 in A0. In A1 it is a sticky flag, set when the stall
  holds an updater request and cleared by writing one.
* In A1 the bank arbiters grant an updater request once it has waited four
  cycles, ahead of lane writes. Updater latency under rebuild traffic falls, and
  the rebuild rate can fall slightly. Consumer latency is unchanged.

No register identifies the revision, so software must learn it from the part
it runs on.
