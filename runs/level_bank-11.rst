.. ============================================================================
.. level_bank-11.rst
.. Bank global route without overflow
.. ============================================================================

================================================
level_bank-11: the bank's global route converges
================================================

1 Runs
======

``make cts LEVEL=level_bank FLOW_ROOT=build/bank10`` at commit ``0167d0b``
placed the bank routability-driven and built its tree. Its route stage
then ran on that tree-stage database with the layer settings of the
commits given below. Runs b and c are trials with the route stage's own
global-route part on the same database. Run a stopped on its overflow, the
route stage of ``53a1acc`` was stopped once trial c had shown its outcome,
and run d converged and went on to repair and detailed routing.

=====  ===================================================  ======  =========
Run    Route settings                                       Passes  Overflow
=====  ===================================================  ======  =========
a      M5 off the memories (``0167d0b``)                    10      1,444
b      and M6 at 0 (``53a1acc``), trial                     10      217
c      the same                                             30      88
d      and M2 0.25, M3 0.15 (``81d063f``)                  30      0
=====  ===================================================  ======  =========

2 Diagnosis
===========

The routability-driven placement did not lower the overflow (1,444 against
1,270 for level_bank-08's placement under the same settings). Its map shows
the centre spine's vertical overflow carried onto M5 over the inner
columns, with M6 jogs at their pin edges saturated (7 tracks a gcell), and
horizontal overflow where the centre spine meets the north band. M6 holds
no cell pins, and over the memories it carries only straps and passing
wires, so its adjustment was set to 0. Region adjustments on M6, tried
first, made the router read M6's capacity as twice its resources. After 30
passes 88 edges were still one track over, at the same necks, and M2 and M3
were given 0.25 and 0.15.

.. code-block:: text

   Layer   Resource   Demand    Usage    Overflow        (run d)
   M2       321131    136605   42.54%       0
   M3       462689    336192   72.66%       0
   M4       362396    127439   35.17%       0
   M5       543366    317346   58.40%       0
   M6       561807    218619   38.91%       0
   Total   2251389   1136201   50.47%       0    wirelength 750,159 um, 41 min

3 Figures
=========

The figures of the stages are given in the following table (setup at SS,
hold at FF).

===============================  =====================================
Figure                           Value
===============================  =====================================
Placement setup (ideal clocks)   -35.4 ps, 29,793 cells, 61.2%
Tree stage setup / hold          -19.9 ps / -5.0 ps, 33,272 cells
Global route, before repair      setup -392.3 ps, hold -30.8 ps
Setup repair                     -585.0 ps to -73.7 ps, 16 endpoints
Hold repair                      -30.8 ps to +10.7 ps, 329 buffers
Incremental global route         stopped, GRT-0228
===============================  =====================================

On global-route parasitics the worst paths are the slices' write data
(``g_bank[13].u_slice.data_q[36]``, ``g_bank[4].u_slice.data_q[53]``),
whose channel nets reach all sixteen slices.

4 Not checked
=============

After repair the incremental global route stopped with the router's own
error, an edge whose usage had wrapped below zero:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (56, 155) usage=65535 limit=3300
   Error: route.tcl, 147 GRT-0228

The router's issue tracker records the same wrap in incremental routing.
The route stage's next run should route the repaired database again from
scratch instead of incrementally. Detailed routing, the final database,
GDS, views and sign-off of the bank were not reached.
