=====================================================================
Run route-15: layout at 36 combine entries with the aged line first
=====================================================================

``make signoff`` was started once, as one command, in a fresh clone of
commit bc98323 with an empty ``build/`` and 8 threads, at 06:47, and ended
at 09:44 (177 min). Commit bc98323 carries 36 combine entries (commit
67fd5d2, run entries-1) and the drain that takes an aged oldest line ahead
of every class (run function-7). The flow, constraints and limits are
those of route-13. It ran every stage from synthesis to GDS, the ECO stage
of that commit, the views, ``signoff run signoff/wcb.toml`` and the
project's own checks, and exited with status 2:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1099 s
           fail port_skew/func/SS/clk: 0.050293 ns (at most 0.04545), u_drain/head_word_q[111]$_DFFE_PP_/CLK at 0.5208, mean 0.4705; 11 of 3052 port registers over
   FAIL  goals        5 of 6 items passed, 0 s
   FAIL  record       14 of 21 items passed, 0 s
   SIGNOFF FAIL wcb (not signed off): 25 passed; failed: clocks, goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: 5 passed, 2 failed

``goals`` failed on the pending row of the die area miss of route-13,
which the die of this run no longer needs (21,377 um2 against 21,572), and
``record`` on figures that moved with the RTL. The own checks that failed
are the clock report (port registers up to 52.7 ps from their mean at SS
and 43.5 ps at TT, target 40) and the view check, whose outline was still
the plan's outline of 129.276 x 166.860 um.

Stages
------

Times are read off the flow's log files and the run's own log.

=================================  ==========  ==========  ====================================
Stage                              route-15    route-13    Figures
=================================  ==========  ==========  ====================================
Synthesis and floorplan            3 min       4 min       53,361 cells after synthesis
Placement                          10 min      10.5 min
Clock tree                         14 min      12 min
Global route                       28 min      22 min      no overflow, WNS -17.6 ps after repair
Detailed route                     72 min      78 min      peak 25.7 GB
Final report, GDS and ECO stage    15 min      16 min      no cell changed
Views, sign-off and own checks     35 min      35 min
Total                              177 min     177 min
=================================  ==========  ==========  ====================================

The global route's worst path after its repair ran from ``dram_ready`` to
``u_drain/head_word_q[64]``. The detailed router's passes left 19,247,
2,409, 1,613, 47, 8, 8 and 0 violations (route-13: 20,900, 2,684, 1,757,
26, 6, 6 and 0).

The outline is 128.736 x 166.050 um (core 124.416 x 161.730 um) at 56.5%
starting utilization.

The port-skew miss and the ECO stage
------------------------------------

The sign-off's port skew item takes every register on a port path against
the mean of all registers at SS; 11 DRAM output registers on the leaf
``clknet_leaf_273_clk_regs`` lay 50.3 ps after it, against 45.45 ps (5% of
the period). The ECO stage of bc98323 saw one setup endpoint within its
margin and changed nothing:

.. code-block:: text

   eco: before setup SS    -1.28 ps, TNS      -1.28 ps | hold FF     4.11 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 1/0
   eco: after  setup SS    -1.28 ps, TNS      -1.28 ps | hold FF     4.11 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 1/0
   eco: 0 flavour swaps, 0 resized, 0 added, 0 nets routed again

(The ECO stage's own estimate, -1.28 ps, is not the sign-off's figure;
the sign-off measured +0.555 ps at SS on the same database.)

Commits ec2d985 and 1fafb6f gave the ECO stage a step for port register
clock leaves: a leaf whose latest port register lies more than 40 ps after
the all-register mean at SS takes a faster flavour of its buffer, and of
its driving buffer when the leaf alone is not enough, keeping every wire,
when every port register then lies within 40 ps and no setup, hold or slew
figure gets worse. The first try of that step, ``make eco`` in the same
clone at ec2d985, stopped with ``[ERROR EST-0104] inconsistent parasitics
state`` in the setup repair after the swaps; 1fafb6f reads the parasitics
again after the swaps. ``make eco`` at 1fafb6f then gave:

.. code-block:: text

   eco: port leaf clknet_leaf_264_clk_regs latest port register +40.3 -> +34.4 ps from the mean, all port registers -39.9 to +52.7 ps
   eco: port leaf clknet_leaf_267_clk_regs latest port register +40.5 -> +34.7 ps from the mean, all port registers -39.9 to +52.7 ps
   eco: port leaf clknet_leaf_273_clk_regs: clkbuf_6_37_0_clk_regs now BUFx12_ASAP7_75t_SL
   eco: port leaf clknet_leaf_273_clk_regs latest port register +52.7 -> +33.9 ps from the mean, all port registers -39.9 to +39.5 ps
   eco: 4 flavour swaps, 0 resized, 0 added, 0 nets routed again

The sign-off on that database is run signoff-16. Since the database was
made by two commits' flows, run route-16 repeats the whole flow at one
commit.
