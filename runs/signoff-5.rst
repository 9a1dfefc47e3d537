===================================================================
Run signoff-5: the whole sign-off of route-3's routed database
===================================================================

``signoff run signoff/wcb.toml`` on the routed database of run route-3
(commit 3395534), before its ECO stage, which did not finish. It ran in a
copy of route-3's build at the same commit, after ``make views sources
macro-libs``, and the project's own checks (``make own-checks``) ran after
it. The copy lay outside the project's folder, so the ``lock`` check had no
lock to compare (N/A); ``signoff lock`` in the project passes.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL wcb (not signed off): 24 passed; failed: slack, electrical, record; open: clocks;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

- ``slack`` fails on hold only. Setup is met in both modes at every corner
  (+1.96 ps at SS, against -95.9 ps in run signoff-4). Hold misses by
  10.8 ps at FF on 4 endpoints, 6.0 ps at TT and 1.8 ps at SS on one, all
  ``rwd_data`` inputs into the RwD ingress skid and head registers. The
  pending rows for setup and output setup were left with nothing under
  them, which the command also reports as failures.
- ``electrical`` passes on every pin at every corner (worst slew 277.6 ps
  at SS, against 320), against 23 pins over in run signoff-4. Its only
  failure is the pending row with nothing under it.
- ``clocks`` is open: the port registers spread to 50.2 ps from their mean
  at SS (62 of 3,050 over 45.5 ps; 43.4 ps at TT and 39.5 ps at FF pass),
  against 95.3 ps in run signoff-4; the clock-pin slew is 95.4 ps at TT on
  12 combine entry tag registers, against 60 ps (79.6 ps in run
  signoff-4).
- ``record`` fails because ``runs/signoff.csv`` held run signoff-4's
  figures. A second run of the whole sign-off on the same database,
  ``signoff run signoff/wcb.toml --record``, wrote the file again (setup
  +2.0 ps for -95.9, cell area 10,351 um2 for 10,772, power 68.7 mW for
  70.8, wire 608,983 um for 625,848). Its figures equal those of the first
  run but for the RTL simulation's time, and its verdict is the same with
  ``record`` not applicable.

Figures
-------

==============================  ==================================
Figure                          Value
==============================  ==================================
Setup, worst, SS                +1.96 ps
Hold, worst, FF                 -10.8 ps (4 endpoints)
Port registers from the mean    50.2 ps SS, 43.4 ps TT, 39.5 ps FF
Clock-pin slew, TT              95.4 ps (12 pins over 60)
Cells placed                    71,567 (cell area 10,351 um2, 64.8%)
Wire                            608,983 um
Power, workload window, TT      68.7 mW
IR drop                         1.13% VDD, 1.25% VSS (at most 2.4%)
DRC, LVS, routing               pass
==============================  ==================================

After this run, ``signoff/pending`` holds three rows: hold (new), port
skew and clock slew, each with these figures; the rows for setup, output
setup and slew were removed.

Not run: ``signoff run --release`` on this database, since it is not the
final one.

The project's own checks
------------------------

``make own-checks`` on the same database: 6 passed, 1 failed.

.. code-block:: text

   clock-report   fails at every corner:
                  MISS clock clk: port registers up to 52.9 ps from the mean, target 40   (SS)
                  MISS clock pin slew 98.7 ps at u_combine/g_entry[20].tag_q[26]$_DFF_P_/CLK, target 80   (SS)
                  port registers 46.0 ps (TT), 42.0 ps (FF); clock pin slew 95.4 ps (TT, target 55), 95.9 ps (FF, target 45)
   xprop          XPROP PASS, 2087 cycles, 0 with an unknown control output
   vt-share       SLVT 14.3% of 71,263 cells, limit 35%
   floorplan      all items passed
   scan-shift     SCAN SHIFT PASS, 9 of 9 chains on the routed netlist
   ir-report      1.41% VDD, 1.56% VSS at 1.25 times the workload's power, estimates
   views-check    6 passed, 0 failed (abstract, GDS, models at SS and FF, constraints of both modes)
