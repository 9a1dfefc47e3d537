====================================================================
Run route-13: layout of the mended RTL, die area over its goal
====================================================================

``make signoff`` was started once, as one command, in a fresh clone of
commit 2061aca with an empty ``build/`` and 8 threads, at 00:51. Commit
2061aca carries the RTL mended for four faults seen at the ports (commits
438b462 and 2061aca, run function-6): the drain takes the oldest lines one
per cycle, lookups wait for snoops in the snoop port, the epoch takes an
overlap only during the pin reset, and the core side of the register
handshake takes the ring reset from the ring node. Run route-12, of
438b462, was stopped after its placement when the drain changed again.
The flow, constraints and limits are those of route-9, with the new
partial-write goal. It ran every stage from synthesis to GDS, the ECO
stage, the views, ``signoff run signoff/wcb.toml`` and the project's own
checks, and exited with status 2 after 2 h 57 min:

.. code-block:: text

   SIGNOFF FAIL wcb (not signed off): 26 passed; failed: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: 6 passed, 1 failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:56:48

``goals`` failed on the die area alone: ``die_area_um2 22061 (at most
21572)``. ``record`` failed because the partial-write figure was not yet
recorded and the core and die areas and the excepted endpoints moved with
the RTL. The own check that failed is the view check's outline, extent and
boundary, which compare the LEF and GDS with the same die goal.

Cause of the area miss
----------------------

The outline is sized from the synthesized area for 56% starting
utilization (``flow/outline.tcl``). The mended RTL has 55,573 cells after
synthesis against 53,492 at the freeze, mainly the drain candidates of the
two numbers after the oldest pointer and of any open line (three vectors of
40 entries, each with its compare in the combine buffer and its register
in the drain) and the lookup bits of the snoop port. The core grew from
124.956 x 162.540 um to 126.414 x 164.430 um, and the die from 21,571 um2
to 22,061 um2, 2.3% over the goal. Starting utilization is 56.6%, as
planned. No attempt to keep the frozen die has been made yet. Keeping the
outline would start at about 58%, a point beyond the floorplan target, and
smaller candidate logic needs an RTL change; either is a new run from
synthesis. The miss stands in ``signoff/pending``.

Stages
------

Times are read off the flow's log files and the run's own log.

=================================  ==========  ==========  ====================================
Stage                              route-13    route-9     Figures
=================================  ==========  ==========  ====================================
Synthesis and floorplan            4 min       3 min       55,573 cells after synthesis
Placement                          10.5 min    10 min      WNS -38.7 ps (flow's estimate)
Clock tree                         12 min      13.5 min    repair left to the global route
Global route                       22 min      20 min      no overflow, setup +19.6 ps after repair
Detailed route                     78 min      82.5 min    peak 26.3 GB
Final report, GDS and ECO stage    16 min      18 min      1 hold flavour swap, no net routed again
Views, sign-off and own checks     35 min      31.5 min
Total                              177 min     178 min
=================================  ==========  ==========  ====================================

The detailed router's passes left 20,900, 2,684, 1,757, 26, 6, 6 and 0
violations (route-9: 19,450, 2,613, 1,740, 64, 8, 8 and 0).

ECO stage
---------

.. code-block:: text

   eco: before setup SS    16.49 ps, TNS       0.00 ps | hold FF     0.17 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 0/0
   eco: first hold round 1, 1 endpoints within the margin, 1 flavour swaps
   eco: after  setup SS    20.15 ps, TNS       0.00 ps | hold FF     2.35 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 0/0

Figures
-------

The sign-off command's figures on the final database are listed below
against route-9's.

=======================================  ================  ================
Figure                                   route-13          route-9
=======================================  ================  ================
Setup, worst (SS, TT, FF)                +20.1, +124.1,    +3.9, +128.4,
                                         +174.9 ps         +171.5 ps
Hold, worst (FF, SS, TT)                 +2.3, +22.8,      +8.1, +24.2,
                                         +15.0 ps          +16.0 ps
Port registers from their mean (SS)      31.2 ps           35.4 ps
Clock-pin slew                           23.5 ps           23.6 ps
Power, workload window (TT)              69.00 mW          69.23 mW
Static IR drop                           1.21%             1.25%
Wire length                              609,310 um        623,425 um
Placed cells                             72,547            70,889
Die                                      130.734 x         129.276 x
                                         168.750 um        166.860 um
Router and DRC violations                0, 0              0, 0
=======================================  ================  ================

The bench, coverage, mutant and gate simulation checks of this run used
the bench of commit 2061aca, before the tests of the design review and the
drain-order test were added. The sign-off command was run again on this
database with the later bench (run signoff-15).
