=====================================================================
Run eco-11: the ECO stage keeps the wires of unchanged nets, and swaps again after its route
=====================================================================

Run eco-10 left the ECO stage's path for added cells open: on drt-3's
routed database with three hold buffers forced in, the incremental global
route's end left 76 nets without wires for 6 that the repair changed, the
router routed them all again, and the setup swaps' gain was lost in the
new routes (setup at SS +3.93 ps before the route, -4.43 ps after it); the
stage did not repair again after its route. This run finds where the 70
extra nets lose their wires, keeps those wires, and adds a round of
flavour swaps on the routed database's own extraction.

Every trial ran on run drt-3's routed and filled database, kept aside
before the ECO stage, through the flow's ``run`` target with 8 threads,
as in runs eco-9 and eco-10: a copy of the stage's script that reads
eco-8's first extraction of that database instead of extracting again,
with the hold margin at 9 ps on the command line (``ECO_HOLD_MARGIN=9``,
against the flow's 2 ps; hold at FF was 8.05 ps) and the hold swaps of
the first pass skipped, so that the stock hold repair adds buffers. The
trials without a detailed route ran beside run route-9's global and
detailed routing (6.7 GB at most each, measured); the trial with a
detailed route ran after route-9's detailed route had ended.

Where the wires go
------------------

Trial 6a held aside, through the incremental global route's end, only
the wires of unchanged nets on the swapped cells, and stopped before the
detailed route. It held none: the two swapped cells' nets had no wires
left by then.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 3 cells added, 0 resized, 2 swapped
   eco: 6 nets changed by the repair
   eco: wires of 0 unchanged nets on 2 swapped cells held aside
   eco: 76 nets to route again

So the wires were gone before the global route's end: the stock hold
repair (``repair_timing -hold``), on its way out, had destroyed the wires
of every net that the global router had marked, which are the nets of the
swapped cells and of every cell that the repair tried and undid, as the
stock flavour-swap repair had done in run eco-9.

The fix
-------

The stage now takes every signal net's wire off its net (``dbWire``
detach) while a stock repair command or the incremental route's end
runs, and attaches each wire to its net again after it; a net that gained
a wire meanwhile stops the stage (``FLW-0970``), and the wire of a net
that the repair removed is destroyed. The nets that the repair changed
still lose their wires afterwards, where the nets to route again are
chosen, as before. The flavour-swap rounds became procedures, and after
the detailed route the stage extracts the routed database and, where
setup at SS or hold at FF is under its margin, runs them again on that
extraction with the incremental global route opened and left open, as
on the path without routing.

Trial 7a, the stage up to its detailed route:

.. code-block:: text

   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: wires of 71794 nets attached again, 0 of removed nets destroyed
   eco: 3 cells added, 0 resized, 2 swapped
   eco: 6 nets changed by the repair
   eco: wires of 71794 nets attached again, 0 of removed nets destroyed
   eco: 6 nets to route again
   eco: guides kept for 6 nets, cleared for 71791

Six nets to route again, which are the nets that the repair changed,
against 76.

Trials 7b and 8c skipped the detailed route (so that the stage's check
for nets without wires had to fail on the six, and did: ``FLW-0966 eco:
6 signal nets have no wires``) to try the swaps after the route without
one. Trial 7b also ran with the stage's setup margin at 5 ps
(``ECO_SETUP_MARGIN=5``, against 2): its first round made 3 swaps for
+6.75 ps at SS before the route, against 2 swaps for +3.93 ps. Trial 8c
forced them with a setup margin of 20 ps in that part of
the script: the incremental global route opened again after its end in
the same session, 8 swaps raised setup at SS from 3.93 to 10.88 ps, and
no further net lost its wires. Trial 8d gave one net a new wire while its
own was held aside, and the stage stopped on ``FLW-0970 eco: net _00_
got a wire while its own was held aside``: the new check fails on a bad
input.

The trial with a detailed route
-------------------------------

Trial 9 ran the stage as now committed, with the same two changes for
the trials (eco-8's extraction read, hold swaps of the first pass
skipped) and the hold margin at 9 ps, from 02:49 to 03:19, after run
route-9's detailed route:

.. code-block:: text

   eco: first setup round 1, 2 endpoints within the margin, 2 flavour swaps
   eco: swapped setup SS     3.93 ps, TNS       0.00 ps | hold FF     8.05 ps, ...
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: wires of 71794 nets attached again, 0 of removed nets destroyed
   eco: hold   setup SS     3.93 ps, TNS       0.00 ps | hold FF    10.94 ps, ...
   eco: 3 cells added, 0 resized, 2 swapped
   eco: 6 nets changed by the repair
   eco: 6 nets to route again
   eco: non-default rule taken off 375 nets that keep their wires
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:41:09, elapsed time = 00:15:12, memory = 25740.49 (MB), peak = 28021.86 (MB)
   eco: routed setup SS     3.91 ps, TNS       0.00 ps | hold FF    10.88 ps, ...
   eco: 2 flavour swaps, 0 resized, 3 added, 6 nets routed again
   eco: route violations 0, nets without wires 0, unannotated drivers 986 -> 986, partly annotated 0 -> 0, unplaced 0
   eco: setup WNS SS (ps)           -4.58       3.91
   eco: hold WNS FF (ps)             8.05      10.88

Against trial E4 of run eco-10, on the same database with the same
forced buffers:

=========================================  ===========  ===========
Item                                       eco-10 (E4)  eco-11 (9)
=========================================  ===========  ===========
Nets routed again                          76           6
Router passes, violations after the first  6, 504       2, 1
Detailed route, elapsed                    18.5 min     15.2 min
Setup at SS after the route                -4.43 ps     +3.91 ps
Hold at FF after the route                 +11.00 ps    +10.88 ps
Nets without wires, partly annotated       0, 0         0, 0
Trial, elapsed (8 threads)                 37 min       29.4 min
Peak memory                                28.7 GB      28.7 GB
=========================================  ===========  ===========

The swapped cells' nets kept their wires, and setup after the route lies
0.02 ps from the figure before it, so the swaps after the route had
nothing to do here (their margin is 2 ps); trial 8c ran them.

The flow's final report and GDS steps then ran on the trial's database
(``do-6_final.sdc do-6_report do-gds``, 6 minutes), and the sign-off
command's LVS check alone ran on it (``signoff run signoff/wcb.toml
--only lvs``, with its own output folder, 75 s):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 74 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_32x46, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   SIGNOFF PARTIAL wcb (not signed off): 1 passed; not run: ...

Its routing and DRC checks then ran on the same layout (``--only
routing,drc``, 13 minutes, 4 cores):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 606 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 796 s
           note: the deck ran on 45 of the die's 221 windows; --seed draws others
           note: 49689 markers lie in 14 rules that stock blocks break too, and are not judged

The DRC deck ran on the windows that the command draws, which were not
chosen around the six routed nets; the markers of the stock rules are 2
more than on route-9's layout (49,687). The other sign-off checks
(timing, parasitics, power) were not run on the trial's layout; the
stage's own extraction gives its timing above.

What this decides
-----------------

- The stock repair commands and the incremental route's end destroy
  the wires of every net that the global router marked, including nets
  that did not change; with every wire detached while they run, the
  stage routes again only the nets that changed (6 for 76), and the
  swapped cells keep the wires that their gain was timed on.
- The stage now repairs again after its route, by flavour swaps on the
  routed database's own extraction, and it has a check that fails when
  a net gains a wire while its own is held aside.
- The path for added cells has still run only in trials with a forced
  hold margin, never inside a ``make signoff``: the flow's own runs
  (route-8, route-9) close by flavour swaps alone and route nothing.
- Not done: the wire of a net that a repair removes is destroyed by the
  new code, a branch that no trial reached (no repair removed a net).
