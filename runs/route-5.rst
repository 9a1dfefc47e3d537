=====================================================================
Run route-5: make signoff from a clean checkout with port balancing
=====================================================================

``make signoff`` ran once, as one command, in a fresh clone of commit
02ca5dc with an empty ``build/`` (a link to an empty folder) and 8
threads, from 11:51 to the end of its own checks. Commit 02ca5dc adds one
step to the flow of route-4, from the miss of run signoff-6: the port
registers' clock leaves are balanced against the registers' mean at SS
inside the global route stage, before its timing repair (run grt-7). A
first start of the same run on another machine was stopped in detailed
routing when that machine was shut down, and left no figures.

Stages
------

=========================  ==========  ===========================================
Stage                      Time        Figures
=========================  ==========  ===========================================
Synthesis and floorplan    4 min       outline of the limits' goal
Placement                  17 min
Clock tree and repair      18 min      26 gate copies; 10 leaf buffers moved
                                       (206 um); 6,291 hold buffers
Global route               28 min      no overflow (41.8% of the tracks);
                                       balancing 62 changes in three rounds;
                                       955 hold endpoints found and 306 hold
                                       buffers; 65% utilization
Detailed route             173 min     14,623 violations after the first pass,
                                       2,995, 2,186 and 46 after the next
                                       three, 0 after the last; 608,787 um,
                                       798,763 vias; peak 27.0 GB
Final report and GDS       8 min
ECO stage                  16 min      no cell changed, no net routed again
Views                      6 min       eight views, read back by the own checks
=========================  ==========  ===========================================

The tree stage repeated route-4's (the same 10 leaf moves and 6,291 hold
buffers), so the flow repeats exactly at 8 threads up to there. The
balancing step's own lines in the global route stage:

.. code-block:: text

   port_balance: before, port registers -47.5 to +50.2 ps from the mean, 119 over 45.5 ps
   port_balance: round 1, 50 changes, 0 undone, port registers -45.4 to +26.6 ps from the mean, 0 over 45.5 ps
   port_balance: round 2, 8 changes, 0 undone, port registers -46.1 to +26.5 ps from the mean, 9 over 45.5 ps
   port_balance: round 3, 4 changes, 0 undone, port registers -38.2 to +26.4 ps from the mean, 0 over 45.5 ps

These are the lines of run grt-7 on the same tree. The stage's own report
gave setup +27.95 ps at SS and hold +12.26 ps at FF after its repair.

Detailed routing took 173 minutes against route-4's 111, with fewer
violations after its first pass (14,623 against 21,758). Its first two
repair passes took 52 and 37 minutes. The project's CI ran beside it
during the first of them (8 threads more on 15 cores), so part of that
time is the machine's load; the rest was not looked into.

ECO stage
---------

The stage's extraction of the routed database met both of its 2 ps
margins, so the repair changed nothing and the router did not run:

.. code-block:: text

   eco: before setup SS    17.49 ps, TNS       0.00 ps | hold FF     2.02 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 0/0
   eco: 0 cells added, 0 resized, 0 swapped
   eco: no net to route again, detailed route skipped
   eco: route violations 0, nets without wires 0, unannotated drivers 986 -> 986, partly annotated 0 -> 0, unplaced 0

Against route-4 (+12.19 ps and +3.60 ps), setup at SS rose by 5.3 ps and
hold at FF fell by 1.6 ps, which is still above the stage's margin. The
path of an ECO that changes cells was again not exercised.

Sign-off
--------

The sign-off inside the command is run signoff-7: ``SIGNOFF PASS wcb: 28
passed``, with an empty pending list. The port registers spread to
38.8 ps from their mean at SS (51.0 ps in route-4), hold is +2.0 ps at FF
and setup +17.5 ps at SS. The release run on the same database (run
release-2) also passes. Of the own checks, the clock report misses the
clock-pin slew at FF (50.1 ps against 45) on combine entry 20's leaf, the
fault that run grt-10 removes at the global route; the other own checks
are in run signoff-7.

The layout picture ``doc/routed.png`` was drawn from this run's final
database with ``flow/layout_image.py``, as ``make image-final`` runs it.
