=====================================================================
Run ci-16: continuous integration of commit 2de9f69
=====================================================================

``bash .ci/run`` in a fresh clone of commit 2de9f69 with an empty
``build/`` and ``HOME`` set to an empty folder, from 10:17 to 10:37 (20
min). Commit 2de9f69 has the RTL and bench of run route-15 and signoff-16,
the pending list emptied and the IR feed points of route-15's floorplan.

.. code-block:: text

   == ci: function
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  mutants      2 of 2 items passed, 222 s
   SIGNOFF PARTIAL wcb (not signed off): 4 passed; not applicable: lock; not run: ...
   == ci: early
   PASS  placement    2 of 2 items passed, 9 s
   PASS  constrained  19 of 19 items passed, 63 s
   PASS  exceptions   3 of 3 items passed, 63 s
   PASS  sdc          23 of 23 items passed, 65 s
   FAIL  pins           rwd_valid is on the east edge, planned west
   CASE PASS: the check failed on the moved pin
   FAIL  vt_share       SLVT 66.5% of cells, limit 35%
   CASE PASS: the heavy copy fails the check
   XPROP PASS
   CASE PASS: the report fails every bad input
   CASE PASS: every view check fails its bad inputs
   ci: 10 passed, 0 failed

The steps are those of ``make ci``: the function checks of the sign-off
command, the global placement, the sign-off command's early checks on
it, the floorplan and SLVT share checks with their bad inputs, the reset
X-propagation bench, the IR report's bad inputs and the view checks'
bad inputs. The ``FAIL`` lines above are the bad inputs failing as they
must. The layout, the sign-off of a routed database and the own checks
on it are not part of CI.
