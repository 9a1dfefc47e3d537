=====================================================================
Run signoff-16: sign-off of route-15's database after the port-leaf ECO
=====================================================================

Run in route-15's clone, checked out at commit 1fafb6f (route-15's RTL,
flow and constraints; the ECO stage with its port-leaf step; IR feed
points of commit 2de9f69, written by ``make sources`` on the same
floorplan), after ``make eco`` had swapped four clock buffers (run
route-15) and ``make sources views macro-libs`` had written the views
again from the repaired database:

.. code-block:: text

   signoff run signoff/wcb.toml --record --out build/signoff/wcb

It ran from 10:50 to 11:09 and wrote ``runs/signoff.csv`` (committed in
2973489).

Verdict
-------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1252 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_writes_per_kcycle=1000 bench_flits_per_kcycle=250 bench_idle_completion_latency=8
            bench_partial_writes_per_kcycle=1000 synth_cells=53361 die_area_um2=21377 core_area_um2=20122
            cell_area_um2=10263 wire_length_um=5.7748e+05 power_mw=68.116 period_ns=0.909
            setup_slack_ns=0.000516 hold_slack_ns=0.005015 timed_endpoints=48116 exceptions=13
            excepted_endpoints=364 max_delays_ns=0.909
   SIGNOFF PASS wcb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in a clone outside the project's folder;
``record`` was written, not compared, because of ``--record``.

Own checks
----------

``make own-checks`` in the same clone, after the sign-off, 11:09 to 11:19:

.. code-block:: text

   clock_slow.rpt     1409 port registers, from -39.8 to +39.6 ps of the mean; clock pin slew at most 50.5 ps, target 80
   clock_typical.rpt  1409 port registers, from -29.9 to +32.5 ps of the mean; clock pin slew at most 36.4 ps, target 55
   clock_fast.rpt     1409 port registers, from -24.8 to +31.8 ps of the mean; clock pin slew at most 29.0 ps, target 45
   XPROP PASS
   PASS  vt_share       SLVT 13.3% of cells, limit 35%
   PASS  utilization    56.5% (cells 8700 um2 without 1900 port buffers, macros 2677 um2, core 20122 um2), target 56% within a point
   SCAN SHIFT PASS      (9 chains)
   views-check: 6 passed, 0 failed
   own checks: 7 passed, 0 failed

What this run does not show: that one run of one commit gives the same
database, since route-15's layout came from bc98323's flow and its ECO
from 1fafb6f's. Run route-16 does that.
