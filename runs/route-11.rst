=====================================================================
Run route-11: make signoff from a clean checkout of 853f6af (unfinished)
=====================================================================

``make signoff`` was started once, as one command, in a fresh clone of
commit 853f6af with an empty ``build/`` (a link to an empty folder) and 8
threads, at 04:51, on a new machine of the same kind (Intel Xeon at
2.00 GHz, 15 cores, 48 GiB), about two and a half times slower per stage
than the machine of route-9. Nothing else ran beside it except one CI run
(``bash .ci/run`` with an empty HOME in another fresh clone of 853f6af,
04:51 to 05:40, during synthesis and placement).

The run had not ended when the project's files were last committed: it
finished detailed routing at 10:03 and was in the final step then. Its
sign-off and the own checks had not run, so it decides nothing about
sign-off; route-9 (17831f4) and route-10 (fd68819, from the ECO stage)
remain the sign-off runs of record.

Stages
------

Times are the flow's stamp files' times and the tool's own lines.

=================================  ==========  ==========  ====================================
Stage                              route-11    route-9     Figures
=================================  ==========  ==========  ====================================
Synthesis and floorplan            5 min       3 min
Placement                          29 min      10 min      global placement 1,051 s
Clock tree and repair              25.5 min    13.5 min
Global route                       40.5 min    20 min
Detailed route                     212 min     82.5 min    router 12,616 s; peak 26.2 GB
Final report, GDS and ECO stage    not ended   18 min
Views, sign-off and own checks     not run     31.5 min
=================================  ==========  ==========  ====================================

The detailed router's violation counts after each pass repeat route-9's
(and route-8's) line for line:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19450.
   [INFO DRT-0199]   Number of violations = 2613.
   [INFO DRT-0199]   Number of violations = 1740.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

What this decides
-----------------

- On this machine a whole ``make signoff`` from nothing takes more than
  the five and a half hours that the README estimated for a slower
  machine: 5 h 12 min to the end of detailed routing alone. A clean run
  must start in the first half hour of a working session here, and the
  sign-off of a changed flow should restart from the stage that changed.
- The flow at 853f6af repeats route-9 through detailed routing on another
  machine (same router counts at every pass). It was not compared beyond
  that point: the routed DEF, the ECO stage and the sign-off were not
  reached.
