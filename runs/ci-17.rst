=====================================================================
Run ci-17: continuous integration of commit 72bdb15
=====================================================================

``bash .ci/run`` in a fresh clone of commit 72bdb15 with an empty
``build/`` and ``HOME`` set to an empty folder, from 15:26 to 15:50 (24
min), while run route-16 placed its design on the same machine. Commit
72bdb15 has the RTL, bench, flow, constraints and configuration of run
route-16 (commit ea73f82); it adds documents and run records only.

.. code-block:: text

   == ci: function
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 240 s
   figures: bench_writes_per_kcycle=1000 bench_flits_per_kcycle=250 ... bench_idle_completion_latency=8 bench_partial_writes_per_kcycle=1000
   == ci: early
   figures: timed_endpoints=48060 exceptions=13 excepted_endpoints=364 max_delays_ns=0.909
   ci: 10 passed, 0 failed

The steps are those of run ci-16, and every one gave the same result.
