.. ============================================================================
.. level_bank-25.rst
.. Bank with a later clock at the memories' pin flops (trial, withdrawn)
.. ============================================================================

=====================================================================
level_bank-25: later clock at the memory pin flops, withdrawn
=====================================================================

1 Run
=====

level_bank-23's crossbar paths ran from the lanes' skid queues, clocked at
the late end of the tree, into the slices' write data and address
registers, clocked 79 ps earlier. Those registers drive only their memory,
with about 600 ps of setup slack there, and a read of level_bank-24's
final database gave them 111 ps or more of hold slack at SS and 8 ps at
FF (5% of them under 34 ps). A trial tree stage (``5567133`` on branch ``bank-skew``)
put three BUFx4f repeaters ahead of every clock gate whose registers all
drive a memory input (152 gates over 1,184 pin flops, 456 repeaters),
set by a new tree-stage settings file. The bank was rebuilt from
level_bank-23's placement (its synthesis rerun gave a byte-identical
netlist) with ``make abstract gds LEVEL=level_bank FLOW_THREADS=4`` to the
global route and 6 threads from the detailed route, and judged by
``signoff run signoff/level_bank.toml -j 4 --out
build/signoff/level_bank-25``.

2 Results
=========

.. code-block:: text

   tree stage     setup -48.3 ps (input ports cons_req_addr and core_rst_n), hold -11.1 ps
   global route   Error GRT-0228 in the incremental update after repair_design;
                  repair went on with placement parasitics: -68.4 / +15.0 ps
   detailed route 0 violations (31,309 after pass 0, 217 after pass 5)
   ECO            threshold flavours only: -279.4 to -133.0 ps, 4,356 cells; hold -20.3 ps

   SIGNOFF FAIL level_bank (not signed off): 24 passed; failed: clocks;
     open: slack, electrical, record
   fail setup/func/SS: -0.133 ns, u_updater.valid_q$_DFF_P_/QN to
     g_bank[4].u_slice.data_q[43]$_DFF_P_/D; 147 of 13024 endpoints miss
   fail hold/func/FF: -0.020344 ns, channel_word[489]$_DFF_P_/QN to
     g_bank[15].u_slice.data_q[41]$_DFF_P_/D; 78 of 13024 endpoints miss
   fail slew/func/SS: 2066 pins over; worst u_updater.u_queue.entry_q[147]$_DFF_P_/SE 0.74 ns
   fail port_skew/func/SS/core_clk: 0.06687 ns (at most 0.05),
     g_bank[12].u_slice.data_q[0]$_DFF_P_/CLK at 0.4396, mean 0.3727

The repeaters gave the pin flops about 51 ps (three stages of 16 to
19 ps on their light loads, not the 25 ps assumed). Setup improved from
-150.5 to -133.0 ps, but the worst launch is now the updater's valid
register at 400 ps on the same late register subtree (a leaf of 21 sinks
with 105 ps of wire and cell), the hold of 78 data register inputs misses
at FF, a chain-end data register fails port skew, and the global route
stage's update failed (GRT-0228), so repair ran on placement parasitics
and left 2,066 slew misses, the scan enable's fanout among them.

3 Decision
==========

Withdrawn: the change stays on its branch and main keeps level_bank-24's
flow. On level_bank-24 the register sinks' late arrivals at SS spread from
308 to 374 ps (mean 338) and the gated sinks' from 310 to 402 ps (mean
355); the crossbar's launches sit on late leaves of the register subtree
(a lane's head_valid at 360.6 ps behind a leaf of 20 sinks reached
through 53 ps of wire), and the high-fanout select registers (lane
head_valid, the updater's valid) drive the arbitration and data muxes of
all 16 slices in one cycle. Those leaves and those fanouts are the next
step, not a later capture.
