=====================================================================
Run route-3: the flow of the clock nets over the macros, to GDS
=====================================================================

``make signoff`` ran in a fresh clone of commit f6d8920 with an empty
``build/`` and 8 threads. Commit f6d8920 holds the flow of commit 6532883
(clock nets on M6 and M7, scan chains restitched by clock leaf after the
tree), which run grt-2 had judged at global route only.

How the run went, plainly:

1. The command ran from synthesis to the final stage at commit f6d8920.
   While it was in detailed routing, the clone was moved to commit
   5ef01ad, which changes only ``flow/eco.tcl``, so its ECO stage ran the
   stage of that commit. That stage stopped its detailed route at 30% of
   the first pass with 1,125,265 violations, and the command ended there
   (exit 2).
2. Commit 3395534 (``flow/eco.tcl`` and the new ``flow/eco_extract.tcl``)
   moves the ECO stage's extraction into a session of its own. ``make
   signoff`` ran again in the same clone at that commit. Every stage up to
   the final one reported ``inputs unchanged, kept``: their input hashes
   are those of the first command, and the three commits differ only in
   the ECO stage's scripts. The ECO stage, the views, the sign-off (run
   signoff-5) and the project's own checks then ran in that second
   command.

So the figures are those of one build of the flow of commit 3395534, but
not of one uninterrupted command from a clean checkout.

Stages
------

=========================  ==========  ===========================================
Stage                      Time        Figures
=========================  ==========  ===========================================
Synthesis and floorplan    5 min       53,492 cells; outline of the limits' goal
Placement                  12 min      58% utilization
Clock tree and repair      13 min      26 gate copies; 6,417 hold buffers
Global route               21 min      no overflow; setup +17.7 ps at SS, hold
                                       +8.3 ps at FF, no slew violator; 1,698
                                       hold buffers; 65% utilization
Detailed route             103 min     21,534 violations after the first pass,
                                       0 after the last; 608,982 um, 797,899 vias;
                                       peak 25.9 GB
Final report and GDS       6 min
=========================  ==========  ===========================================

The stage figures are the same as those of run grt-2 on route-2's
placement, since the flow is deterministic at a fixed thread count: the
first start of this run (stopped at global route to begin this one with
the ECO fix) gave the same clock report to the tenth of a picosecond.

Clock tree at the tree stage (estimate)
---------------------------------------

``flow/clock_report.tcl`` on the tree database, parasitics from placement:

.. code-block:: text

   SS  port registers  1422, from -42.3 to +34.8 ps of the mean   (target 40: missed)
   TT  port registers  1422, from -33.5 to +31.4 ps of the mean
   FF  port registers  1422, from -28.9 to +29.6 ps of the mean
   SS  clock pin slew at most 50.4 ps; macro clocks 82.0 to 108.7 ps ahead of the mean

Routed database, before the ECO stage
-------------------------------------

The ECO stage's own extraction of the routed database read:

.. code-block:: text

   eco: before setup SS     1.96 ps, TNS       0.00 ps | hold FF   -11.24 ps, TNS    -13.90 ps | slew violators 0 | setup/hold endpoints 0/4

Setup is met at SS before any repair, against -75.0 ps on route-2, and no
pin is over the slew limit, against 23. Four input paths of the RwD ingress
(``u_rwd_ingress/skid_word_q`` and ``head_word_q``) miss hold at FF by up
to 11.2 ps.

ECO stage
---------

.. code-block:: text

   eco: swapped setup SS    16.45 ps ... hold FF   -11.24 ps
   eco: hold   setup SS    16.45 ps ... hold FF     5.16 ps
   eco: 12 cells added, 0 resized, 3 swapped
   eco: 34 nets to route again
   eco: guides kept for 34 nets, cleared for 72147

The first ECO stage (commit 5ef01ad) counted 1,125,265 violations at 30%
of its router's first pass and was stopped (run eco-6). The second
(commit 3395534, extraction in a session of its own) counted 490 there.
Its router then stopped on ``DRT-1231`` (a scan enable pin of
``u_packer/ndr_word_q[1][23]``) at 70% of the first pass; the stage read
the pin from the router's messages, took the wires off its net
(``net15160``), gave the net its guides back and routed again. The second
round ended its first pass with 1,916 violations, and its second pass was
at 50% with 1,839 when the stage was stopped by hand, 80 minutes after it
began, to give the sign-off of the routed database its memory (the router
held 29 GB, and 4 GB were left). No ECO database was written.

.. code-block:: text

   [ERROR DRT-1231] Pin u_packer/ndr_word_q\[1\]\[23\]$_DFFE_PP_/SE does not have access point
   eco: detailed route stopped in round 1: DRT-1231
   eco: routing again with 1 more nets: net15160
   [INFO DRT-0199]   Number of violations = 1916.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 50% with 1839 violations.
       elapsed time = 00:10:53, memory = 29151.61 (MB).

So the stage now routes only the changed nets and keeps the rest, but each
of its router passes still sweeps the whole die (about 20 minutes a pass
at 8 threads), and the kept wires left some 1,900 violations for the later
passes to clear. Whether it converges, and in what time, is not known.

The sign-off (run signoff-5) was therefore run on the routed database
before the ECO stage, in a copy of the build at the same commit, by hand:
``make views sources macro-libs``, ``signoff run signoff/wcb.toml`` and
``make own-checks``.
