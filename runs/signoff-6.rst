===================================================================
Run signoff-6: the sign-off inside route-4's make signoff
===================================================================

``signoff run signoff/wcb.toml`` as the sign-off step of run route-4's
``make signoff`` (commit ba5c524), on the database that the ECO stage left
unchanged, followed by the project's own checks (``make own-checks``). The
clone lay outside the project's folder, so the ``lock`` check had no lock
to compare (N/A); ``signoff lock`` in the project passes.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL wcb (not signed off): 26 passed; failed: slack, clocks;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail pending/hold/*: nothing fails under the pending row wcb:slack:hold/*: remove the row
   fail pending/slew/*: nothing fails under the pending row wcb:clocks:slew/*: remove the row
   fail port_skew/func/SS/clk: 0.051011 ns (at most 0.04545), u_rwd_ingress/skid_word_q[411]$_DFF_P_/CLK at 0.5104,
        mean 0.4594; 15 of 3050 port registers over

- Hold is met in both modes at every corner (+3.6 ps at FF, +18.6 ps at
  SS, +19.0 ps at TT), against -10.8 ps at FF in run signoff-5. The row
  ``wcb:slack:hold/*`` is removed from the pending list.
- The clock-pin slew is 52.0 ps at TT against 60 ps (95.4 ps in run
  signoff-5). The row ``wcb:clocks:slew/*`` is removed.
- The port registers spread to 51.0 ps from their mean at SS, against
  45.5 ps, on 15 of 3,050 registers (62 in run signoff-5). TT (40.5 ps)
  and FF (34.2 ps) pass. The worst, ``u_rwd_ingress/skid_word_q[411]``, is
  the one register of the RwD skid gate's third copy
  (``u_rwd_ingress/u_skid_gate/u_icg_group2``), which drives it directly.
  The pending row keeps this figure.
- ``record`` passes: the figures lie within the bounds of
  ``runs/signoff.csv`` (setup 0.012193 ns recorded as 0.001964, hold
  0.003605 ns recorded as -0.010784, cell area 10,316 um2 recorded as
  10,351).

Figures
-------

==============================  ==================================
Figure                          Value
==============================  ==================================
Setup, worst, SS                +12.2 ps (TT +120.1, FF +163.4)
Hold, worst                     +3.6 ps at FF, +18.6 ps at SS
Port registers from the mean    51.0 ps SS, 40.5 ps TT, 34.2 ps FF
Clock-pin slew, TT              52.0 ps (0 pins over 60)
Worst data slew, SS             298.6 ps (at most 320)
Cell area                       10,316 um2
Cells, buffers and ties aside   49,564
Wire                            609,085 um
Power, workload window, TT      68.77 mW
IR drop                         1.13% VDD, 1.26% VSS (at most 2.4%)
DRC, LVS, routing               pass
==============================  ==================================

The project's own checks
------------------------

``make own-checks`` on the same database, after the sign-off:

.. code-block:: text

   clock-report   SS: port registers up to 48.4 ps from the mean, target 40 (missed)
                  TT: every target met (clock pin slew 52.0 ps, target 55)
                  FF: clock pin slew 49.3 ps at u_combine/g_entry[20].tag_q[21], target 45 (missed)
                  macro clocks 64.9 to 120.5 ps ahead of the mean at SS, within their windows
   xprop          XPROP PASS, 2087 cycles, 0 with an unknown control output
   vt-share       SLVT 14.1% of 70,760 cells, limit 35%
   floorplan      all items passed
   scan-shift     SCAN SHIFT PASS, 9 of 9 chains on the routed netlist
   ir-report      1.41% VDD, 1.57% VSS at 1.25 times the workload's power (68.77 mW), estimates
   views-check    6 passed, 0 failed (abstract, GDS, models at SS and FF, constraints of both modes)
   own checks: 6 passed, 1 failed

The own clock report counts 1,325 port registers on its own rule (within
four cells of a port), against the sign-off's 3,050, and holds the tree to
40 ps at every corner and to a clock-pin slew of 80, 55 and 45 ps at SS,
TT and FF, tighter than the sign-off's limits. The views check notes that
the constraints' derates take 5.6 to 36.9 ps more at the ports than the
models, which carry none.

``make signoff`` exited with status 2, since both the sign-off and the own
checks failed, after 225 minutes in all.
