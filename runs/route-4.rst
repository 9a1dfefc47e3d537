=====================================================================
Run route-4: one make signoff from a clean checkout, ECO stage kept
=====================================================================

``make signoff`` ran once, as one command, in a fresh clone of commit
ba5c524 with an empty ``build/`` (a link to an empty folder) and 8
threads, from 04:55 to the end of its own checks. Commit ba5c524 adds three
changes to the flow of route-3, each from a miss of run signoff-5:

- the global route stage reads the constraints again before its timing
  repair, so that the port budgets count from the mean clock arrival of
  that stage's own parasitics (run grt-3);
- leaf clock buffers more than 15 um from the median of their registers
  move to it after the tree (run grt-5);
- the ECO stage keeps every wire when its repair changes no cell but
  flavours, reads the constraints again on its extraction, and works to
  2 ps margins.

While the own checks ran at the end, the clone was moved to commit
d6af803, which changes only the pending list, the run records and two
diagnostic scripts that no stage reads, so that the release run (run
release-1) could read the new pending list.

Stages
------

=========================  ==========  ===========================================
Stage                      Time        Figures
=========================  ==========  ===========================================
Synthesis and floorplan    4 min       53,492 cells; outline of the limits' goal
Placement                  13 min      58% utilization
Clock tree and repair      14 min      25 gate copies; 10 leaf buffers moved
                                       (206 um); 6,291 hold buffers; setup
                                       -25.6 ps, hold +14.3 ps at the end
Global route               18 min      no overflow; 1,044 hold endpoints found
                                       and 322 hold buffers; 65% utilization
Detailed route             111 min     21,758 violations after the first pass,
                                       0 after the last; 609,085 um, 799,024
                                       vias; peak 26.1 GB
Final report and GDS       6 min
ECO stage                  14 min      no cell changed, no net routed again
Views                      5 min       eight views, read back by the own checks
=========================  ==========  ===========================================

The tree stage gave the same figures as the tree stage of run grt-5 on
route-3's placement (same moves, same 6,291 hold buffers), so the flow
repeats exactly at 8 threads up to there. ``flow/clock_groups.tcl`` on the
global route database read:

.. code-block:: text

   clock_groups: setup SS 27.9 ps
   clock_groups: hold ss 22.0 ps
   clock_groups: hold tt 26.6 ps
   clock_groups: hold ff 11.9 ps
   clock_groups: worst clock pin slew 68.0 ps at u_combine/g_entry[20].tag_q[21]$_DFF_P_/CLK (largest over the corners)
   u_drain/head_word_q[]            n=  622   -6.3 mean  +19.6 max  +50.2
   u_rwd_ingress/skid_word_q[]      n=  644  -47.5 mean  -27.8 max  +49.1

ECO stage
---------

The stage's extraction of the routed database met both of its margins,
so the repair changed nothing and the router did not run:

.. code-block:: text

   eco: before setup SS    12.19 ps, TNS       0.00 ps | hold FF     3.60 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 0/0
   eco: 0 cells added, 0 resized, 0 swapped
   eco: flavour swaps only, every wire kept and no net routed again
   eco: no net to route again, detailed route skipped
   eco: route violations 0, nets without wires 0, unannotated drivers 985 -> 985, partly annotated 0 -> 0, unplaced 0

Against route-3's routed database, setup at SS rose from +1.96 to
+12.19 ps and hold at FF from -11.24 to +3.60 ps. The path of an ECO that
does change cells (added or resized ones, and the router's passes over the
whole die) was not exercised by this run.

Sign-off
--------

The sign-off inside the command is run signoff-6: SIGNOFF FAIL, 26
passed, with ``slack`` and ``clocks`` failed. Of the three items that
failed, two were the pending rows for hold and clock-pin slew, which
nothing failed under any more; the third is the port registers' spread
at SS, 51.0 ps against 45.5 ps on 15 of 3,050 registers. The pending list
of commit d6af803 drops the two rows, and the release run on the same
database (run release-1) reads it. The own checks are in run signoff-6.

The layout picture ``doc/routed.png`` was drawn from this run's final
database with ``make image-final``.
