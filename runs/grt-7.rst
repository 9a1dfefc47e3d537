==========================================================
Run grt-7: port-register balancing inside the global route
==========================================================

The global route stage of the flow at commit a6af40b, run on run route-4's
tree database (the same placement and tree), 8 threads, with
``flow/port_balance.tcl`` sourced by ``flow/grt_pre.tcl`` after the
constraints are read again and before the stage's timing repair. It
decided that the step goes into the flow for run route-5.

Cause of the earlier stop
-------------------------

In run grt-6 (trial 5) the stage's repair stopped with EST-0104
(inconsistent parasitics state). The resizer's repair opens an
incremental parasitics session, and refuses to open one while the
estimator still holds nets marked as changed. The step changes
connections through the database, which marks their nets, and an estimate
from the global route recomputes every net but leaves the marks. An
estimate from placement clears them. In a plain session on the same
database (4 threads), the step followed by ``estimate_parasitics
-placement`` and ``estimate_parasitics -global_routing`` let a repair run
to its end (setup at SS +29.9 ps and hold at FF +9.8 ps after it). The step
now ends with those two estimates.

Result
------

The stage's log:

.. code-block:: text

   port_balance: before, port registers -47.5 to +50.2 ps from the mean, 119 over 45.5 ps
   port_balance: round 1, 50 changes, 0 undone, port registers -45.4 to +26.6 ps from the mean, 0 over 45.5 ps
   port_balance: round 2, 8 changes, 0 undone, port registers -46.1 to +26.5 ps from the mean, 9 over 45.5 ps
   port_balance: round 3, 4 changes, 0 undone, port registers -38.2 to +26.4 ps from the mean, 0 over 45.5 ps
   port_balance: after, port registers -38.2 to +26.4 ps from the mean, 0 over 45.5 ps
   grt_pre: constraints read again before the timing repair
   [INFO RSZ-0094] Found 391 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 306 hold buffers.

The port registers here are those within four cells of a port or reached
from one through buffers only (1,732 registers). ``flow/clock_groups.tcl``
on the stage's database, from its global route, against the same reading
of route-4's global route database:

=============================================  =============  =============
Figure, global route estimate                  route-4        grt-7
=============================================  =============  =============
Setup at SS                                    +27.9 ps       +27.9 ps
Hold at SS / TT / FF                           +22.0 / +26.6  +22.0 / +21.5
                                               / +11.9 ps     / +12.3 ps
Worst clock pin slew (any corner)              68.0 ps        68.0 ps
DRAM head, from the mean                       -6.3/+50.2     -0.4/+26.4
RwD head, from the mean                        -7.1/+49.1     -5.6/+20.4
RwD skid, from the mean                        -47.5/+49.1    -38.2/+26.3
Flit register, from the mean                   -43.5/-37.0    -30.3/-24.6
Stage time                                     18 min         30 min
Hold buffers in the stage's repair             322            306
=============================================  =============  =============

The step takes about 8 minutes (four rounds of legalisation, incremental
global route and estimate), and the stage's repair took 641 s against
408 s. The combine and tracker tag registers and the DRAM spare word are
not port registers; the combine tags reach +57.1 ps, which the port
budgets do not see. The routed figures come from run route-5.
