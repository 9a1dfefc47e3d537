=====================================================================
Run route-9: make signoff from a clean checkout of 17831f4 passes
=====================================================================

``make signoff`` was started once, as one command, in a fresh clone of
commit 17831f4 with an empty ``build/`` (a link to an empty folder) and 8
threads, at 00:40. Commit 17831f4 is the flow of route-8 (f1376a4) with
the ECO stage of e52cea4 (the clock tree's non-default rule taken off
kept nets while the stage routes; parasitics read again after setup
swaps before a stock repair) and the renewed record of figures (run
signoff-11). Trials of the ECO stage (run eco-11) ran beside its
placement, clock tree and global route and, from 02:49, beside its last
stages; none ran beside its detailed route. It built every stage from
synthesis to GDS, ran the ECO stage, the views, ``signoff run
signoff/wcb.toml`` (run signoff-13) and the project's own checks, and
exited with status 0 at 03:38, after 178 minutes:

.. code-block:: text

   SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   real    178m20.346s
   make exit 0

``lock`` has nothing to judge in a clone outside the project's working
folder, as in every clean-checkout run before; ``signoff lock`` in the
working folder passes.

The results up to the routed database repeat route-8's line for line:
19,450, 2,613, 1,740, 64, 8, 8 and 0 violations after the detailed
router's passes, and the final ``6_final.def`` is byte-identical to
route-8's (same MD5 sum, 44162eb0d9cc980dadf8b8b71bed27c5), so the layout
picture ``doc/routed.png``, drawn from route-8's DEF, is also this run's.

Stages
------

Times are read off the flow's log files and the run's own log.

=================================  ==========  ==========  ====================================
Stage                              route-9     route-8     Figures
=================================  ==========  ==========  ====================================
Synthesis and floorplan            3 min       3 min
Placement                          10 min      10 min
Clock tree and repair              13.5 min    11 min      ECO trials beside it
Global route                       20 min      18 min      ECO trials beside it
Detailed route                     82.5 min    88 min      router 78:12 (82:43); peak 27.0 GB
Final report, GDS and ECO stage    18 min      18 min      2 flavour swaps, no net routed again
Views, sign-off and own checks     31.5 min    32 min      run signoff-13
Total                              178 min     179 min
=================================  ==========  ==========  ====================================

ECO stage
---------

.. code-block:: text

   eco: before setup SS    -4.58 ps, TNS      -4.59 ps | hold FF     8.05 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 2/0
   eco: setup round 1, 2 endpoints within the margin, 2 flavour swaps
   eco: 2 flavour swaps, 0 resized, 0 added, 0 nets routed again
   eco: route violations 0, nets without wires 0, unannotated drivers 986 -> 986, partly annotated 0 -> 0, unplaced 0
   eco: setup WNS SS (ps)           -4.58       3.93
   eco: hold WNS FF (ps)             8.05       8.05

Sign-off (run signoff-13)
-------------------------

Every figure of the command's ``report.json`` that the README's targets
table quotes equals route-8's (signoff-12): setup +3.927 ps at SS
(func), hold +8.096 ps at FF, port registers 35.4 ps from their mean at
SS, clock-pin slew 23.6 ps at TT, 623,425 um of wire, 10,345.7 um2 of
cells, 69.23 mW, IR drop 1.25%, coverage 99.4% of lines and 98.6% of
branches, mutants 100% of both sets. The check lines, with their notes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 245 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 446 s
           note: the deck ran on 45 of the die's 221 windows; --seed draws others
           note: 49687 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 621 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  slack        36 of 36 items passed, 169 s
   PASS  clocks       16 of 16 items passed, 1092 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks
------------------------

.. code-block:: text

   clock-report   SS: 1302 port registers, from -37.8 to +29.6 ps of the mean; clock pin slew at most 49.9 ps, target 80; PASS
                  TT: clock pin slew at most 35.8 ps, target 55; PASS
                  FF: clock pin slew at most 28.5 ps, target 45; PASS
   xprop          XPROP PASS, 2087 cycles, 0 with an unknown control output
   vt-share       SLVT 14.2% of 70,889 cells, limit 35%
   floorplan      check_floorplan: all items passed
   scan-shift     SCAN SHIFT PASS, 9 of 9 chains on the routed netlist, 0 mismatches in 1421 shifts each
   ir-report      VDD 1.42%, VSS 1.57% at 1.25 times the workload's power (limit 3.0%), estimates; PASS
   views-check    6 passed, 0 failed
   own checks: 7 passed, 0 failed

What this decides
-----------------

- One ``make signoff`` from a clean checkout of 17831f4, run once as one
  command, gives SIGNOFF PASS with the own checks passing: the closure
  run that the sign-off asks for.
- The flow repeats exactly at 8 threads: the routed database of route-8
  and route-9 is the same file.
- Commit fd68819 changed the ECO stage after this run (run eco-11); run
  route-10 runs ``make signoff`` at that commit in this run's checkout,
  restarting from the ECO stage, which is the stage that changed.
