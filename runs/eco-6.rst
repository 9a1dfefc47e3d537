==========================================================================
Run eco-6: why the ECO stage's detailed route failed, on route-2's database
==========================================================================

Run eco-6 is a set of trials of ``flow/eco.tcl`` on a copy of the routed
database of run route-2 (commit 5a867ca), with 4 or 6 threads. Each trial
was stopped where it had answered its question, so none wrote a database.
They decided the form of the stage in commit 5ef01ad; the ECO stage of
run route-3 then corrected one of their conclusions (commit 3395534).

Trials and findings
===================

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Trial
     - What ran
     - What it showed
   * - a
     - The stage of commit f6d8920: wires detached for the repair, the
       incremental global route opened after it, and the guides of every
       net that kept its wires cleared before the detailed route.
     - Stopped on its own check: 42 new nets of the hold repair had no
       guides, since the global router did not count nets made before
       ``-start_incremental`` as changed.
   * - b
     - As a, with the incremental global route opened before the repair.
     - Every one of the 242 changed nets had guides, and the router read
       1,902 guides instead of 815,073. Its first pass still counted
       1,187,581 violations at 30%, as in run eco-5 (1,187,162), so the
       guides of the kept nets were not the cause. Stopped.
   * - e1
     - The unchanged database, wires never detached and no extraction in
       the session: five two-pin nets lost their wires and kept their
       guides, every other signal net lost its guides (clock nets, by a slip
       of the probe, kept theirs: 55,517 guides).
     - 412 violations at 30% of the first pass, and the router stopped on
       ``DRT-1231`` (a scan enable pin without access point, on a net that
       was not touched). The error that the router raises carries only its
       number, so the stage's retry, which looked for net names in it,
       could never have worked. Trial e1 differs from trial b in three ways
       (no extraction, no repair, wires never detached); the stage was
       first changed on the guess that the detaching was the cause, which
       the ECO stage of run route-3 disproved (below).
   * - d
     - Wires left attached, incremental global route opened before the
       repair.
     - ``repair_design`` stopped with RSZ-0074: it builds trees from the
       global router's routes, which the router took from the detailed
       wires, and one of them reached one of its net's three pins.
   * - e, f
     - Wires left attached, no global route during the repair.
     - The first flavour swap crashed (signal 11 in
       ``grt::GlobalRouter::addDirtyNet``, called from the global router's
       watch on the database).
   * - g
     - Commit 5ef01ad: wires left attached, incremental global route opened
       before the repair, no ``repair_design``, guides cleared for every net
       that keeps its wires.
     - Setup at SS from -75.0 to -2.5 ps (one endpoint, after the hold
       buffers), hold at FF from -10.1 to +5.0 ps; 96 cells added and 22
       swapped; 274 nets to route again, all with guides, and the guides of
       77,865 nets cleared. Stopped before the detailed route, whose first
       pass takes about 20 GB, since the detailed route of run route-3 was
       under way beside it.

.. code-block:: text

   (b)  [INFO DRT-0157] Number of guides:     1902
            Completing 30% with 1187581 violations.
   (e1) [INFO DRT-0157] Number of guides:     55517
        [ERROR DRT-1231] Pin u_packer/ndr_word_q\[0\]\[39\]$_DFFE_PP_/SE does not have access point
            Completing 30% with 412 violations.
   (d)  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_rwd_ingress/place10194/Y'
        and net 'u_rwd_ingress/net10193' at grid (77805, 151905): found route to 1 pins, expected 3
   (g)  eco: hold   setup SS    -2.45 ps, TNS      -2.45 ps | hold FF     5.01 ps, TNS      0.00 ps | slew violators 16 | setup/hold endpoints 1/0
        eco: 96 cells added, 0 resized, 22 swapped
        eco: 274 nets to route again
        eco: guides kept for 274 nets, cleared for 77865

The ECO stage of run route-3
============================

The stage of commit 5ef01ad, run on route-3's routed database, kept every
wire on its net and still counted 1,125,265 violations at 30% of its
first pass, with only 684 guides. What it shared with trials a and b and
run eco-5, and not with trial e1, was the extraction in the same session
before the routing. Commit 3395534 moves the extraction into a session of
its own (``flow/eco_extract.tcl``), which writes only the SPEF. The same
stage on the same database then counted 490 violations at 30%:

.. code-block:: text

   commit 5ef01ad   [INFO DRT-0157] Number of guides:     684
                        Completing 30% with 1125265 violations.
   commit 3395534   [INFO DRT-0157] Number of guides:     684
                        Completing 30% with 490 violations.

So the extraction in the ECO session, which rewrites the database's wires,
was the cause of the million violations of runs eco-1, eco-5 and this
one, and the wires held aside were not.

What the stage does now (commit 3395534)
========================================

- The parasitics before and after the repair are extracted in a child
  session from the database on disk.
- Wires stay on their nets. The incremental global route opens before the
  repair and closes after the placement of new cells; it destroys the
  wires of the nets the repair changed and routes those whose pins moved.
- Every signal net without wires is routed again; each must have guides,
  or the stage stops (FLW-964). Every other net loses its guides, which are
  kept in the script in case the router stops on one of its pins.
- When the router stops on ``DRT-1231``, the pins are read from its own
  messages, their nets lose their wires and get their guides back, and the
  router runs again, at most three times.
- The stage no longer repairs slew. The sign-off slew limit is left to the
  repair before routing.

Whether the stage would also have worked with the wires held aside was not
tried again.
