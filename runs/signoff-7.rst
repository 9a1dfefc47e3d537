===================================================================
Run signoff-7: the sign-off inside route-5's make signoff
===================================================================

``signoff run signoff/wcb.toml`` as the sign-off step of run route-5's
``make signoff`` (commit 02ca5dc), on the database that the ECO stage left
unchanged, followed by the project's own checks (``make own-checks``). The
clone lay outside the project's folder, so the ``lock`` check had no lock
to compare (N/A); ``signoff lock`` in the project passes. The release run
(run release-2) ran beside it on the same database, with its own output
folder.

Checks
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  macros       11 of 11 items passed, 264 s
   PASS  bench        16 of 16 items passed, 268 s
   PASS  crossings    6 of 6 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 575 s
   PASS  electrical   13 of 13 items passed, 577 s
   PASS  slack        36 of 36 items passed, 585 s
   PASS  corners      11 of 11 items passed, 587 s
   PASS  lvs          7 of 7 items passed, 680 s
   PASS  gatesim      24 of 24 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  mutants      2 of 2 items passed, 1540 s
   PASS  power        4 of 4 items passed, 1561 s
   PASS  ir           2 of 2 items passed, 1749 s
   PASS  rtl          6 of 6 items passed, 1888 s
   PASS  routing      6 of 6 items passed, 1915 s
   PASS  exceptions   3 of 3 items passed, 3076 s
   PASS  clocks       16 of 16 items passed, 3077 s
   PASS  constrained  19 of 19 items passed, 3077 s
   PASS  sdc          23 of 23 items passed, 3081 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Notes of the command that bear on the figures: the macros' power is the
limits' 2 mW each and their timing views are typical only, so power, IR
drop and the paths through the macros are estimates; the DRC deck ran on
45 of the die's 221 windows; LVS traced metal and vias to the cells' pins
and took the macros as their LEF pins; equivalence was checked with
``scan_en`` and ``scan_mode`` at 0.

Figures
-------

- The port registers spread to 38.8 ps from their mean at SS, against
  45.5 ps, with none of 3,050 over (51.0 ps and 15 over in run signoff-6).
  The worst, ``u_rwd_ingress/skid_word_q[613]``, arrives early. TT gives
  31.3 ps and FF 26.5 ps. The balancing step at the global route had left
  -38.2 to +26.4 ps on its estimate (run grt-7), so the figure moved by
  less than 1 ps through routing and extraction.
- Hold is +2.0 ps at FF, on a scan-in pin
  (``u_rwd_ingress/skid_word_q[547]/SI``), against +3.6 ps in signoff-6;
  setup is +17.5 ps at SS (+12.2 ps).
- ``record`` passes: the figures lie within the bounds of
  ``runs/signoff.csv`` (route-4's), so the file was not written again.

==============================  ==================================
Figure                          Value
==============================  ==================================
Setup, worst, SS                +17.5 ps (TT +124.2, FF +168.3)
Hold, worst                     +2.0 ps at FF, +19.9 ps at SS,
                                +19.3 ps at TT
Port registers from the mean    38.8 ps SS, 31.3 ps TT, 26.5 ps FF
Clock-pin slew, TT              52.9 ps (0 pins over 60)
Worst data slew, SS             299.8 ps (at most 320)
Cell area                       10,313 um2
Cells, buffers and ties aside   49,564
Wire                            608,788 um, 798,763 vias
Power, workload window, TT      68.80 mW (macros 24.91 mW, estimate)
IR drop                         1.13% VDD, 1.26% VSS (at most 2.4%)
DRC, LVS, routing               pass
==============================  ==================================

The project's own checks
------------------------

``make own-checks`` on the same database, after the sign-off:

.. code-block:: text

   clock-report   SS: every target met (port registers -38.6 to +27.7 ps from the mean, target 40;
                      clock pin slew 59.8 ps, target 80; macro clocks 65.3 to 120.4 ps ahead)
                  TT: every target met (clock pin slew 52.9 ps, target 55)
                  FF: MISS clock pin slew 50.1 ps at u_combine/g_entry[20].tag_q[21]$_DFF_P_/CLK, target 45
   xprop          XPROP PASS, 2087 cycles, 0 with an unknown control output
   vt-share       SLVT 14.1% of 70,713 cells, limit 35%
   floorplan      all items passed (56.6% utilization)
   scan-shift     SCAN SHIFT PASS, 9 of 9 chains on the routed netlist
   ir-report      1.41% VDD, 1.57% VSS at 1.25 times the workload's power (68.80 mW), estimates
   views-check    6 passed, 0 failed (abstract, GDS, models at SS and FF, constraints of both modes)
   own checks: 6 passed, 1 failed

The clock report's miss is the leaf of combine entry 20 found in runs
grt-8 and grt-10, whose fix at the global route is in the flow from commit
4238ba8 and was not part of this run. The views check notes that the
constraints' derates take 5.6 to 37.4 ps more at the ports than the
models, which carry none.

``make signoff`` exited with status 2, since the own checks failed, after
338 minutes in all.
