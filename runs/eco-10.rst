=====================================================================
Run eco-10: the router's unmended violations on a routed database
=====================================================================

Runs eco-8 and eco-9 found that the detailed router, given a routed
database with three nets to route, reports some 930 violations after its
first pass, 893 of them metal spacing on M1 (328) and M2 (565) that it
does not mend, whether the other nets keep their guides or not. This run
reads which shapes those are, takes away their cause for the router's
run, and tries the ECO stage's path for added cells with that change.

All trials ran in run drt-3's work folder on its routed and filled
database, kept aside before the ECO stage, through the flow's ``run``
target, beside the last stages of run route-8 and not beside its
detailed routing.

The first pass's report
-----------------------

Trial E2 is trial f of run eco-9 (fillers removed, the three nets'
wires destroyed, every guide kept) stopped after the first pass
(``-droute_end_iter 0``), so that the router writes its report: 930
violations in 1,783 s at 6 threads, the same count as eco-9's trial f.
The 893 metal spacing violations on M1 and M2, by what they lie between:

=====================================  =====
Sources                                Count
=====================================  =====
a clock tree net and VDD or VSS        769
a clock tree net and a signal net      44
a clock tree net and a cell            38
a clock tree net alone                 27
two clock tree nets                    14
VDD and a signal net                   1
=====================================  =====

892 of the 893 touch one of 350 clock tree nets. These nets carry the
tree builder's non-default rule ``CTS_NDR_175`` (double spacing on every
layer, 0.036 um on M1 and M2), and their wires are tapered to the default
rule where they reach the pins. The first violation in the report,
between ``clknet_0_ring_clk`` and VDD on M1 at (8.676, 9.956) to (8.694,
9.981) um, lies on that net's ``M1 TAPER ( 8685 9945 ) VIA12`` piece in
the routed DEF, next to the rail. The router, reading back wires that it
did not route in this session, holds the tapered pieces to the rule's
spacing; in its own routing run they were held to the default. The
sign-off's routing check says the same of itself: "nets with a
non-default rule were held to the LEF's spacing, not to that rule's"
(run signoff-11).

The rule taken off for the router's run
---------------------------------------

Trial E3 did as the ECO stage does (fillers removed, the three nets'
wires destroyed, the guides of every other net cleared), took the
non-default rule off the 375 nets that had one, ran the router with 8
threads, and gave the rule back after it:

.. code-block:: text

   e3: non-default rule taken off 375 nets, guides cleared on 71791
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   e3: violations 0 in 1148 s
   e3: unwired after 0

The router ended clean after three passes in 19 minutes, and no signal
net was left without wires. With the rule off, the router holds new
wires near the clock tree's wires to the default spacing only, so the
few nets that an ECO routes may come closer to the tree than the tree
builder's rule asks; the rule is a margin of the tree, not a rule of the
kit, which the sign-off's DRC deck checks.

The ECO stage's path for added cells
------------------------------------

The stage now takes the rule off the nets that keep their wires before
its detailed route, gives it back after, and gives it back at once to a
net that a pin without access point sends to be routed again.

Trial of the stage's path for added cells
-----------------------------------------

Trial E4 ran the stage as committed with this change (and the parasitics
read again after the setup swaps, since the hold-buffer repair first
stopped on ``EST-0104`` after setup swaps alone: the stage had read them
again only after hold swaps), on the same database, with two changes to
force the path: the hold margin was 9 ps on the command line
(``ECO_HOLD_MARGIN=9``, against the flow's 2 ps; hold at FF was 8.05 ps)
and the hold swaps were skipped, so that the stock repair added buffers.
Like the probes of run eco-9, it read eco-8's first extraction instead of
extracting again. From 23:13 to 23:50, beside run signoff-12:

.. code-block:: text

   eco: setup round 1, 2 endpoints within the margin, 2 flavour swaps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: hold   setup SS     3.93 ps, TNS       0.00 ps | hold FF    10.94 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 0/0
   eco: 3 cells added, 0 resized, 2 swapped
   eco: 6 nets changed by the repair
   eco: 76 nets to route again
   eco: non-default rule taken off 366 nets that keep their wires
   [INFO DRT-0199]   Number of violations = 504.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:11:03, elapsed time = 00:18:30, memory = 25996.90 (MB), peak = 28705.94 (MB)
   eco: non-default rule given back to 366 nets
   eco: 2 flavour swaps, 0 resized, 3 added, 76 nets routed again
   eco: route violations 0, nets without wires 0, unannotated drivers 986 -> 986, partly annotated 0 -> 0, unplaced 0
   eco: setup WNS SS (ps)           -4.58      -4.43
   eco: hold WNS FF (ps)             8.05      11.00
   eco: setup endpoints              2.00       1.00

- The router routed the stage's 76 nets clean in six passes and 18.5
  minutes, with no net left without wires and every driver annotated:
  the path for added cells works, where runs route-3 and eco-8 did not
  end.
- The end of the incremental global route left 76 nets without wires
  for 6 that the repair changed: it destroys the wires of every net that
  it marked, the nets of the swapped cells among them, and 9 of the 375
  nets with the tree's rule were among the 76.
- After the router, the stage's extraction read setup at SS -4.43 ps on
  one endpoint, where the swaps had given +3.93 ps: routed again, the
  swapped cells' nets lost what the swaps gained. The stage does not
  repair again after its detailed route, so on this path it can end with
  a setup miss that the sign-off would fail. Not fixed in this run.

What this decides
-----------------

- The router's unmended violations on a routed database come from the
  clock tree's non-default rule on the wires it reads back; taking the
  rule off the nets that keep their wires lets the ECO stage's route end
  clean. The stage carries this change.
- The stage's path for added cells is not yet a closure path: it routes
  again more nets than it changed, the swapped cells' among them, and
  does not time and repair after that route. The next step is to keep
  the wires of the swapped cells' nets through the incremental global
  route's end (or to make the swaps after it) and to repeat the timing
  repair on the new extraction.
