=====================================================================
Run signoff-12: the sign-off of route-8's database on the renewed record
=====================================================================

``signoff run signoff/wcb.toml -j 6`` in run route-8's checkout (commit
f1376a4 with the ``runs/signoff.csv`` that run signoff-11 wrote, as
committed in 3bedae5), on route-8's database, from 23:14 to 23:37 (23
minutes, beside a trial of the ECO stage). The clone lay outside the
project's folder, so ``lock`` had no lock to compare (N/A); ``signoff
lock`` in the project passes.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=53492 die_area_um2=21571 core_area_um2=20310 cell_area_um2=10346
            wire_length_um=6.2343e+05 power_mw=69.226 period_ns=0.909 setup_slack_ns=0.003927
            hold_slack_ns=0.008096 timed_endpoints=49121 exceptions=13 excepted_endpoints=362
   SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check gave the same status and item count as in runs signoff-10
and signoff-11, and the figures line is signoff-10's; ``record`` now
passes on the renewed file. The figures of the design are those in run
route-8's record.

What this decides: route-8's database, built by one ``make signoff``
from a clean checkout of f1376a4, is signed off on the record of commit
3bedae5. It is not a one-command run of a single commit, since the record
was renewed after the build; that run is still to be made at the head.
