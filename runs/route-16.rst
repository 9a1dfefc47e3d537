=====================================================================
Run route-16: one make signoff of the final design, SIGNOFF PASS
=====================================================================

``make signoff`` was started once, as one command, in a fresh clone of
commit ea73f82 with an empty ``build/`` and 8 threads, at 15:24, and ended
at 18:52 with status 0 after 207 min. Commit ea73f82 has the RTL of
bc98323 (36 combine entries, aged line first), the ECO stage with its
port-leaf step (1fafb6f), the IR feed points of 2de9f69 and ``make
release``. The command ran every stage from synthesis to GDS, the ECO
stage, ``make sources``, the views, ``signoff run signoff/wcb.toml``
(run signoff-17) and the project's own checks:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1270 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   make signoff rc=0

``lock`` had no lock to compare in a clone outside the project's folder.
``record`` compared the figures with ``runs/signoff.csv`` as committed
(signoff-16) and all 21 lay within their bands. ``make sources`` wrote
``signoff/wcb.sources.toml`` byte for byte as committed; ``git status`` in
the clone was clean after the run.

Same database as route-15
-------------------------

Every database from synthesis to the clock tree has the same SHA-1 as in
route-15. From the global route on, the databases differ in their hash
only, since they hold the absolute paths of the clone; the global route's
metrics are equal key for key, the detailed router's passes left the same
19,247, 2,409, 1,613, 47, 8, 8 and 0 violations, and the ECO stage made the
same four swaps:

.. code-block:: text

   eco: before setup SS    -1.28 ps, TNS      -1.28 ps | hold FF     4.11 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 1/0
   eco: port leaf clknet_leaf_273_clk_regs latest port register +52.7 -> +33.9 ps from the mean, all port registers -39.9 to +39.5 ps
   eco: after  setup SS    -1.28 ps, TNS      -1.28 ps | hold FF     4.11 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 1/0
   eco: 4 flavour swaps, 0 resized, 0 added, 0 nets routed again

Every sign-off figure equals signoff-16's, and ``make image-final`` gives
a picture byte for byte equal to ``doc/routed.png``.

Stages
------

Times are read off the flow's log table and the run's own log. CI (run
ci-17) ran on the same machine during the placement, from 15:26 to 15:50.

=================================  ==========  ==========  ====================================
Stage                              route-16    route-15    Figures
=================================  ==========  ==========  ====================================
Synthesis and floorplan            4 min       3 min       53,361 cells after synthesis
Placement                          11 min      10 min
Clock tree                         16 min      14 min
Global route                       29 min      28 min      no overflow
Detailed route                     89 min      72 min      peak 25.5 GB
Final, GDS, ECO stage and views    27 min
Sign-off command                   21 min      18 min
Own checks                         11 min      10 min
Total                              207 min     177 min
=================================  ==========  ==========  ====================================

The detailed route took 89 min against route-15's 72 min with the same
passes and results; nothing else ran on the machine then, and the cause
was not looked into.

Figures
-------

=======================================  ==========================================
Figure                                   route-16 (signoff-17 and own checks)
=======================================  ==========================================
Setup, worst (SS, TT, FF)                +0.5, +106.6, +163.5 ps (``dram_ready`` to
                                         ``u_drain/head_word_q[64]``)
Hold, worst (FF, SS, TT)                 +5.0, +12.2, +11.5 ps
Port registers from their mean           38.1 ps (SS), 30.9 ps (TT), 30.3 ps (FF)
Clock-pin slew at TT                     21.7 ps
Power, workload window (TT)              68.12 mW
Static IR drop                           1.19% VDD, 1.15% VSS
Wire length                              577,480 um
Die                                      128.736 x 166.050 um (21,377 um2)
Router and DRC violations                0, 0
Own clock report, port registers         -39.8 to +39.6 ps (SS), -29.9 to +32.5 ps
                                         (TT), -24.8 to +31.8 ps (FF)
Own clock report, clock-pin slew         50.5, 36.4, 29.0 ps (SS, TT, FF)
=======================================  ==========================================

What was not run in this record: a second clean run to show that the
detailed route's time varies between runs; the release bars, which are
run release-4, from the same clone after this command.
