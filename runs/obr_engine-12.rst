.. ============================================================================
.. obr_engine-12.rst
.. Decoder logic and busy bits kept in the south strip
.. ============================================================================

=====================================================
obr_engine-12: decoder logic kept in the south strip
=====================================================

1 Runs
======

Both runs built the top from synthesis with ``make route LEVEL=obr_engine
BUILD_PARTITIONS=0 FLOW_THREADS=4`` (5 for run b's route stage) on the
views of obr_engine-11: the routed lane of sort_lane-12 and the early views
of level_bank-13's tree stage. The constraints time the ``reg_clk`` chain's
scan ports against ``reg_clk`` from ``1cba4e5`` on.

=====  ==========  =================  ==========================================
Run    Commit      Folder             Change
=====  ==========  =================  ==========================================
a      ``117954b`` ``build/top17``    decoder and busy cells moved south, same x
b      ``7f0ecf5`` ``build/top18``    moved to the mean x of southern neighbours
=====  ==========  =================  ==========================================

2 Diagnosis
===========

The worst path of obr_engine-11's final database runs from the decoder's
beat register to a lane's record-valid register, at -161.3 ps extracted
and -40.7 ps at global route. Its cells, looked up in the final database,
zigzag between the pockets below lane 2 and above lane 3 along the east
channel:

.. code-block:: text

   wire2290   242.7  57.2      _21494_  252.4 199.3
   _16873_    257.9 196.0      wire2160 242.7 143.9
   rebuffer2402 242.7 135.0    _21576_  255.5  26.5
   rebuffer5366 253.4  24.8    rec_valid[1] register   south

The decision whether a header can go reads ``busy`` and the stall's
``slot_queued`` bit of the record's slot, and both vectors are registered
in the north strip beside the stall and the updater port. The cone of
that decision in the database reaches 32 registers each of ``busy``,
``u_stall.inflight``, ``held_slots``, ``stall_onehot_q`` and
``out_onehot_q``, and 24 of ``u_decoder.beat_q``. The placer put the
32:1 lookups next to the 160 northern registers, so the beat register's
slot bits crossed north and the results crossed back, twice on this path.
Of the 2,835 cells between two decoder registers at global placement,
1,380 stood in the middle band or the north.

3 Fix
=====

``crossings.tcl`` now takes every cell that lies between two decoder or
busy registers, and the busy registers themselves, found north of the
bank's centre after global placement, to the south strip ahead of repair
(506 cells). The lookups then run in the south and only their inputs
cross, once, from registers. In run a a cell kept its x. The busy
registers' clear path from the bank's done pins then ran one net of
96.7 fF from the east channel (239.1, 85.6) to the strip under the bank's
south-east corner, which the global router took around the bank through
the west channel. Repair could not split it:

.. code-block:: text

   1   96.7   23.6   57.1  730.8 v wire2235/Y (BUFx24_ASAP7_75t_SL)
   1    1.1  101.8  843.5 1574.3 v _22997_/Y (AO32x1_ASAP7_75t_SL)
   ...                          -226.1   slack (VIOLATED)        (run a, global route)

In run b a moved cell goes to the mean x of the cells that it connects to
in the south, which spreads the moved cells along the strip rather than
piling them under the corner.

4 Figures
=========

==========================  ==============  ==============  ==============
Figure                      obr_engine-11c  Run a           Run b
==========================  ==============  ==============  ==============
Placement setup (TNS)       -61.0 (-1122.3) +22.2 (0.0)     -2.2 (-2.2) ps
Tree stage setup / hold     -16.8 / -1.3    -13.2 / +6.9    -14.2 / +7.5 ps
Global route overflow       0               0               0
Repaired setup / hold       -40.7 / +15.0   -226.1 / +14.5  +10.6 / +14.8 ps
Cells after repair          22,839          23,161          23,182
==========================  ==============  ==============  ==============

Run a was stopped in its detailed route once its global-route figure was
known.

5 Detailed route
================

Run b's detailed route (5 threads) came down to 7 violations by its 32nd
pass and kept them through its 43rd, when it was stopped after 2 h 40 min
as not converging, so no routed database exists:

.. code-block:: text

   pass    0       1      2      3      4      8     16    24    32 ... 43
   viol.   14,816  5,202  4,610  1,545  1,203  744   106   11    7      7

The seven lie at two spots in the south strip, among the moved cells
(route_drc.rpt-40.rpt): five at (260.1 to 260.8, 5.4 to 7.7) um on M2 and
M4, two of them spacing to the VDD and VSS rails, and one at
(271.6, 6.2) um on M3. obr_engine-11, with the same views, had routed with
none in 27 minutes on 6 threads.

6 Constraints
=============

The flow's shift-mode SDC had set ``scan_in[9]``, which feeds the
``reg_clk`` chain, against ``core_clk``. Both SDCs now time that chain's
scan ports against ``reg_clk`` (``1cba4e5``). On obr_engine-11's final
database the flow's shift report then reads +547.4 ps of setup where it
read -1694.2 ps, and functional setup is unchanged at -161.3 ps.

7 Not checked
=============

No run reached a routed database, so the extracted timing of the moved
placement is not known. The runs used the bank's early views, which the
routed bank will replace, and the picture (``runs/obr_engine-12.png``) is
of run b's placement. The moved cells' spread was not tuned against the
router's seven violations.
