=====================================================================
Run eco-9: flavour swaps that keep their wires
=====================================================================

Run eco-8 gave the ECO stage the routed database of run drt-3 (setup
-4.58 ps at SS) and found that two flavour swaps left three nets without
wires, which sent the stage into a detailed route of the whole die that
did not converge. This run finds which step drops the wires, changes the
stage so that it does not, and tries the change on the same database. It
also reads whether the guides that the stage clears cause the router's
violations on that path.

What was run
------------

All trials ran in drt-3's work folder on its routed and filled database
(``6_1_fill.odb`` as the flow's fill step wrote it, kept aside and copied
back before each trial), through the flow's ``run`` target with 8 threads
unless stated. To save an extraction, the probes read the stage's first
extraction (``eco_before.spef`` of run eco-8) instead of extracting again;
the rest of each probe is the stage's script.

==========  =====================================================  ==============================================
Trial       What ran                                               Result
==========  =====================================================  ==============================================
a           stage of commit d9dfb0b, with a count of signal nets   0 after loading, after removing the fillers,
            without wires after each step, up to the hold repair   after opening the incremental global route and
                                                                   after reading the parasitics again; 3 after
                                                                   ``repair_timing -sequence vt_swap`` (its 2
                                                                   swaps); 3 after the sizing repair
b           as a, with the incremental global route opened only    signal 11 in the global router's
            after the flavour swaps                                ``addDirtyNet``, called from ``swapMaster`` on
                                                                   the repair's first swap
c           the swaps made by the stage itself with                the session stopped on an assertion in the
            ``replace_cell``, nearest the endpoint first, paths    timing graph (``TableBlock<Edge>`` index out of
            found once per round                                   range) after the first swaps
d           as c, with each endpoint's path found again when its   3 swaps, setup +3.25 ps, hold FF 8.05 to
            turn comes                                             6.33 ps, 0 nets without wires (the probe's
                                                                   final extraction did not start: its copy of
                                                                   the script looked for the extraction script
                                                                   in its own folder; no final figures)
e           as d, each step keeping the one swap of the path       2 swaps, setup -4.58 to +3.93 ps, hold FF
            that gains most (the stage as committed, b678e4c)      8.05 ps unchanged, 0 nets without wires, no
                                                                   detailed route; figures after the stage's
                                                                   own extraction of its result
==========  =====================================================  ==============================================

Cause
-----

The stage opens the global router's incremental mode before any repair,
because the global router watches the database from the moment it is
loaded and stops on the first master swap otherwise (trial b). In that
mode the router marks the nets of each swapped cell as changed. The stock
``repair_timing`` calls the router's update on its way out, and that
update destroys the wires of every changed net (trial a). The stage's own
hold swaps use ``replace_cell``, which marks the nets but does not call
the update, so their wires stay until the incremental route is closed,
which the stage does only when it adds or resizes a cell (run eco-7).

Fix
---

The stage makes its setup swaps itself, as it already made its hold
swaps: for each endpoint within the 2 ps margin it tries every faster
flavour of every cell on the endpoint's worst path and keeps, step by
step, the one that gains most, with the hold swaps' guards (the endpoint
gains, setup elsewhere, the count of missing endpoints, hold and the
count of slew violators do not get worse) and an SLVT ceiling of 34% of
the cells, one point below the specification's limit. The stock sizing
and hold-buffer repairs run only when a miss is left. Each endpoint's
path is found again when its turn comes, since a swap makes the timing
graph's edges of its cell anew (trial c). The stage's closing lines on
trial e:

.. code-block:: text

   eco: setup round 1, 2 endpoints within the margin, 2 flavour swaps
   eco: flavour swaps only, every wire kept and no net routed again
   eco: route violations 0, nets without wires 0, unannotated drivers 986 -> 986, partly annotated 0 -> 0, unplaced 0
   eco: item                       before      after
   eco: setup WNS SS (ps)           -4.58       3.93
   eco: setup TNS SS (ps)           -4.59       0.00
   eco: hold WNS FF (ps)             8.05       8.05
   eco: setup endpoints              2.00       0.00

The stock repair's two swaps gave +5.22 ps (run eco-8); the stage's give
+3.93 ps, as it stops at its margin.

The router on a routed database
-------------------------------

Trial f removed the fillers, destroyed the wires of the same three nets
and kept the guides of every net (the stage clears the guides of every
net that keeps its wires), and ran the detailed router with 6 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 930.
   Viol/Layer          M1     M2     M3     V3     M4     M5     M6
   Metal Spacing      328    565      5      0      0      0      0
   Short                0      3      5      0      5      1      1
   [INFO DRT-0267] cpu time = 02:08:23, elapsed time = 00:22:01, memory = 23376.45 (MB), peak = 24948.69 (MB)

- The same 328 and 565 metal spacing violations on M1 and M2 appear with
  every guide kept as with the guides cleared (run eco-8), so clearing
  the guides is not their cause; they come with the routed database as
  the router reads it back.
- The router assigned tracks for all 363,285 vertical and 278,513
  horizontal guide pieces, the same counts as the first detailed route,
  so it treats the routed database as a new routing job and sweeps the
  whole die.
- Trial g, the router's own check (``drt::check_drc``) over the whole
  die, to name the shapes of those violations without routing, grew past
  the machine's 47 GB and was stopped by the kernel after 3 minutes; it
  named nothing.

Trial f was stopped in its second pass; it wrote no report. Which shapes
the M1 and M2 violations lie between is still not read.

What this decides
-----------------

- Flavour swaps now keep every wire, so an ECO stage that closes its
  misses by swaps needs no detailed route. This is the path that a setup
  or hold miss of a few picoseconds takes.
- The stage's path for added or resized cells still ends in a router
  sweep of the whole die that reports some 900 violations it does not
  mend. That path stays open, as the README says.
