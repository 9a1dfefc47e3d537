=====================================================
Run grt-6: port-register leaves re-tapped (trial)
=====================================================

Trials on the global route database of run grt-5's leaves-only variant
(the same as route-4's), with ``flow/trial_port_retap.tcl``, 4 threads. It
is not part of the flow. Each clock leaf buffer whose port registers arrive
beyond a bound at SS was disconnected from its tree net and connected to a
branch net of the same clock domain (the ungated tree, or the tree below
the same gate) chosen for its arrival plus 0.5 ps per micron of distance;
the changed nets were routed again globally and the spread read again.
Port registers here are those within four cells of a port
(``flow/port_registers.tcl``) or reached from one through buffers only,
1,732 registers; sign-off counts 3,050 on its own rule.

=============================================  =============  =============
Figure, SS, global route estimate              before         after
=============================================  =============  =============
Trial 1: bound +35 ps, aim +15 ps, late only, in one pass
  leaves re-tapped                                            6 (DRAM head)
  port registers from the mean                 -47.5/+50.2    -47.9/+48.7
  port registers over 45.5 ps                  119            65
  setup at SS / hold at FF                     +9.9 / +8.0    +7.5 / -1.9
Trial 2: bound 40 ps, aim 25 ps, late and early, in one pass
  leaves re-tapped                                            6 late, 33 early
  port registers from the mean                 -47.5/+50.2    -52.2/+63.7
  port registers over 45.5 ps                  119            52
  setup at SS / hold at FF                     +9.9 / +8.0    +7.6 / -6.2
=============================================  =============  =============

The DRAM head's six late leaves all hang below one branch
(``clkbuf_6_52_0_clk_regs``) and re-tapping them removed that group's tail
in trial 1. In trial 2 the assumed wire delay was wrong by up to 25 ps
on the longer taps (29 to 79 um), so some registers moved past the other
bound; the RwD skid's and the flit register's early leaves (33, below their
gates) had few taps in their own domains, and 9 flit leaves had none. The
trial also counted the ring clock's leaves as early against the core
clock's mean (they found no tap and were left alone). A usable step needs
the tap's delay measured, not assumed, for instance by re-tapping in small
batches with the estimate read again between them, and must run before the
stage's hold repair, which the moves upset (hold at FF fell by 10 to 14 ps).
Trial 3 re-tapped in measured rounds (the script as committed): at most
one new load per branch net, the estimate read again after each round,
and every move undone whose leaf did not gain 3 ps or passed the other
bound. Bound 40 ps, aim within 35 ps, 0.5 ps per micron assumed:

.. code-block:: text

   before:              1732 port registers from -47.5 to +50.2, 119 over 45.5; setup SS +9.9, hold FF +8.0
   round 1 (16 moves):  from -56.6 to +56.9,  22 over; setup SS -36.3, hold FF -34.7
   round 1, 3 undone:   from -61.0 to +56.9,   9 over; setup SS  -6.8, hold FF  -6.3
   rounds 2 and 3:      no move kept; 13 leaves re-tapped in all

The five DRAM head leaves kept moved from +47 to +50 ps to -2 to -22 ps
(predicted +2 to +23 ps: a tap on the clock layers is faster than assumed),
and the RwD skid's early leaves from -44 to -47 ps to -20 to -43 ps. The
new extremes (-61.0 and +56.9 ps) are registers whose own leaves did not
move: a leaf taken off a branch lightens it, so its remaining leaves
arrive earlier, and the undo check looked only at the moved leaf. The
step would have to read every leaf of a changed branch before keeping a
move.

Trial 4 left the branches alone for the early leaves: each early leaf got a
BUFx2 in front of its input (``EARLY=delay``), so its branch keeps the same
load, and the late leaves were re-tapped with 0.1 ps per micron assumed,
one new load per branch net in each round:

.. code-block:: text

   before:              1732 port registers from -47.5 to +50.2, 119 over 45.5; setup SS +9.9, hold FF  +8.0
   round 1 (49 moves):  from -45.4 to +48.7, 1 over, none undone;              setup SS +9.9, hold FF  +6.4
   round 2 (12 moves):  from -38.2 to +48.6, 1 over, none undone;              setup SS +9.9, hold FF +10.1
   61 leaves changed in all: 6 DRAM head leaves re-tapped, 55 delay buffers

Each delay buffer added 16 ps (12 ps assumed), and the six DRAM head
leaves came to +6 to +21 ps. One port register stays at +48.6 ps; it was
not identified in this trial. This is the step to build into the global
route stage, before its timing repair, for the next routed run. It was not
built into the flow this session, because the run that this session signs
off (route-4) had already passed that stage.

Trial 5 moved the same steps into the global route stage: branch
``port-balance`` holds ``flow/port_balance.tcl``, sourced by
``flow/grt_pre.tcl`` after the constraints are read again and before the
stage's timing repair, with gated leaves (a clock gate that drives
registers itself) taken in as well. On route-4's tree database the stage's
log read:

.. code-block:: text

   port_balance: before, port registers -47.5 to +50.2 ps from the mean, 119 over 45.5 ps
   port_balance: round 1, 50 changes, 0 undone, port registers -45.4 to +26.6 ps from the mean, 0 over 45.5 ps
   port_balance: round 3, 4 changes, 0 undone, port registers -38.2 to +26.4 ps from the mean, 0 over 45.5 ps
   [ERROR EST-0104] inconsistent parasitics state

The repair that follows refuses to start, because the connections that the
step changed through the database are still marked for a parasitics
update, which reading the estimate again does not clear (the same error
with re-taps alone, in a plain session on the same database). The step
must either make its changes through the resizer's own commands or run
after the stage's repair, where no resizer command follows; the branch is
not merged.
