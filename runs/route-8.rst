=====================================================================
Run route-8: make signoff from a clean checkout with drt-3's layers
=====================================================================

``make signoff`` was started once, as one command, in a fresh clone of
commit f1376a4 with an empty ``build/`` (a link to an empty folder) and 8
threads, at 19:49, with trial runs of the router beside its first and
last stages (runs eco-9 and eco-10; none beside its detailed routing). Commit
f1376a4 is the flow of route-7 with two changes: global routing reserves
M2 0.65 and M3 0.55 (run drt-3), and the ECO stage makes its setup
flavour swaps itself (run eco-9). It built every stage from synthesis to
GDS, ran the ECO stage, the views, ``signoff run signoff/wcb.toml`` (run
signoff-10) and the project's own checks, and exited with status 2 at
22:48, after 179 minutes:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 6.2343e+05, recorded as 6.0909e+05 (within 1.22e+04)
   SIGNOFF FAIL wcb (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   real    179m9.471s
   make exit 2

Every check of the design passed. The one miss is ``record``: the wire
length lies 2.4% above the figure that ``runs/signoff.csv`` holds from
route-4's database, 2% being the allowed distance. The global route
change moves wire from M2 and M3 to the layers above, which run drt-3
measured as 3% more wire at global routing; the routed wire is 623,425
um against route-7's 609,157 um. The sign-off command's own procedure
for a change that moves the figures is to run it with ``--record`` and
commit the file (run signoff-11).

The results up to the routed database repeat run drt-3's line for line:
323 design-repair and 458 hold buffers at global routing, 765,840 um of
global route, and 19,450, 2,613, 1,740, 64, 8, 8 and 0 violations after
the detailed router's passes, with the same wire length after each.

Stages
------

Times are read off the stage stamps and the flow's logs.

=========================  ==========  ==========  ===========================================
Stage                      route-8     route-7     Figures
=========================  ==========  ==========  ===========================================
Synthesis and floorplan    3 min       3 min
Placement                  10 min      10 min
Clock tree and repair      11 min      12 min
Global route               18 min      15 min      323 design-repair buffers (route-7 200),
                                                   458 hold buffers (305); no overflow
Detailed route             88 min      96 min      19,450 violations after the first pass
                                                   (21,725); 623,425 um (609,157), 799,365
                                                   vias; peak 26.1 GB; router 82:43
Final report and GDS       5 min       5 min
ECO stage                  13 min      11 min      2 flavour swaps, no net routed again
Views and sign-off         24 min      23 min      run signoff-10
Own checks                 8 min       11 min      7 passed
Total                      179 min     188 min
=========================  ==========  ==========  ===========================================

The router took 82.7 minutes here against 78.6 in run drt-3 for the same
work; drt-3 had the machine to itself, as did this run's detailed routing,
so the difference is the machine's speed from hour to hour.

ECO stage
---------

.. code-block:: text

   eco: before setup SS    -4.58 ps, TNS      -4.59 ps | hold FF     8.05 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 2/0
   eco: setup round 1, 2 endpoints within the margin, 2 flavour swaps
   eco: 0 cells added, 0 resized, 2 swapped
   eco: flavour swaps only, every wire kept and no net routed again
   eco: route violations 0, nets without wires 0, unannotated drivers 986 -> 986, partly annotated 0 -> 0, unplaced 0
   eco: setup WNS SS (ps)           -4.58       3.93
   eco: hold WNS FF (ps)             8.05       8.05

These are the lines of run eco-9's trial e, on the same database.

Sign-off figures (run signoff-10)
---------------------------------

Read from the items of the command's ``report.json``:

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, worst, func              +3.9 ps at SS (u_drain/address_index[1] to
                                u_drain/head_word_q[586]), +128.4 ps at TT,
                                +171.5 ps at FF
Hold, worst                     +8.1 ps at FF (rwd_data[229] to
                                u_rwd_ingress/skid_word_q[229]), +24.2 ps at SS,
                                +16.0 ps at TT
Port registers from the mean    35.4 ps SS, 27.4 ps TT, 23.4 ps FF (limit 45.5;
                                0 of 3,050 over)
Clock-pin slew, TT              23.6 ps at the registers (0 of 10,917 over 60)
Worst data slew                 280.3 ps at SS (at most 320), 0 pins over
Cell area                       10,346 um2
Wire                            623,425 um (the command: 6.2343e+05 um)
Power, workload window, TT      69.23 mW (macros estimated from the limits)
IR drop                         1.14% VDD, 1.25% VSS (at most 2.4%)
Coverage                        99.4% lines, 98.6% branches
Mutants                         30 of 30, 20 of 20 of the control set
DRC, LVS, routing               pass
==============================  ==================================================

Setup at SS is 3.4 ps less than route-7's and still 1.9 ps above the ECO
stage's margin; hold at FF is 1.3 ps better. The worst setup path is the
drain's address index fanout into the head word registers that run drt-3
named.

The project's own checks
------------------------

.. code-block:: text

   clock-report   SS: 1302 port registers, from -37.8 to +29.6 ps of the mean; clock pin slew at most 49.9 ps, target 80; PASS
                  TT: 1302 port registers, from -29.0 to +26.1 ps of the mean; clock pin slew at most 35.8 ps, target 55; PASS
                  FF: 1302 port registers, from -24.9 to +24.2 ps of the mean; PASS
   xprop          XPROP PASS, 2087 cycles, 0 with an unknown control output
   vt-share       SLVT 14.2% of 70,889 cells, limit 35%
   floorplan      check_floorplan: all items passed (56.6% utilization)
   scan-shift     SCAN SHIFT PASS, 9 of 9 chains on the routed netlist
   ir-report      1.42% VDD, 1.57% VSS at 1.25 times the workload's power, estimates; PASS
   views-check    6 passed, 0 failed
   own checks: 7 passed, 0 failed

What this decides
-----------------

- The flow of commit f1376a4 builds from nothing in 179 minutes on this
  machine and passes every check of the design, the ECO stage closing the
  global route change's setup miss by two flavour swaps without routing.
- The sign-off of this run fails on the record of figures only, which the
  change moved on purpose; the record is renewed from this database in
  run signoff-11.
- The layout picture ``doc/routed.png`` is drawn from this run's
  ``6_final.def`` with ``flow/layout_image.py``.
