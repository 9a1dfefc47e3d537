=====================================================
Run release-1: hand-off views of release 1.0
=====================================================

Release 1.0 is built by run route-4: ``make signoff`` from a clean checkout
of commit ba5c524, run once as one command with 8 threads. Its sign-off is
run signoff-6. The views below are those that its ``make views`` step wrote
into ``build/wcb/views`` from the final database (the ECO stage changed no
cell). No view is committed.

Views
-----

=====================  ==================================================================  ==============
File                   SHA-256                                                             Bytes
=====================  ==================================================================  ==============
``wcb.gds``            68ec6d50a131d209ae680448c3d01ca034a303f584992de2cea505855c62387a    112,337,808
``wcb.lef``            78f0c108f8df7d0e52bf20962faad2f561d5a87bba9658ef2115063779eb2694    324,253
``wcb.v``              9dace989380fa8c030039254fcc5e5508a151189026b11836745e8d298d9639a    11,961,047
``wcb.spef``           84bab6ddcce2cdd5df809a1e873db9459658505859021c4e8457f53a6aa7cd94    130,602,860
``wcb_func.sdc``       7e5c66b826ce2e5c4ba801ca2364e6920ce3c77f23e0b8377f72127d4f251205    857,123
``wcb_shift.sdc``      577cb32e8926085e5e4f4fb57570509e3f2791ee6731f931c29f474abc709bfc    831,154
``wcb_slow.lib``       82b9215c2b8e973fea6001572bc522eb29ab5a2235edbb784e95395aba030687    1,650,995
``wcb_fast.lib``       d8f050666e6417e717ddd60b75dc9afc329b814bddd66a9cadfea6d937b4882e    1,646,668
=====================  ==================================================================  ==============

The checksums were taken with ``sha256sum`` in the run's ``build/wcb/views``
after the command's views step. The IR report is printed by
``tests/ir/ir_report.py`` on the run's sign-off output; its figures are in
run signoff-6.

What was run
------------

- ``make signoff`` (run route-4): every stage, the ECO stage, the views,
  ``signoff run signoff/wcb.toml`` (run signoff-6) and ``make own-checks``.
- ``signoff run signoff/wcb.toml --release`` on the same database, in the
  same clone moved to commit d6af803, whose pending list drops the two
  rows that signoff-6 found nothing under. Its verdict is below.
- ``signoff run signoff/wcb.toml --record`` on the same database and
  commit, which wrote ``runs/signoff.csv`` again with route-4's figures.
  Its verdict is ``SIGNOFF OPEN wcb (not signed off): 26 passed; open:
  clocks`` (``record`` not applicable while recording).
- ``make image-final`` for ``doc/routed.png``.

What was not run: a second ``make signoff`` at the release commit to show
that the checksums repeat; the views of an ECO that changes cells.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL wcb (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail port_skew/func/SS/clk: 0.051011 ns (at most 0.04545), u_rwd_ingress/skid_word_q[411]$_DFF_P_/CLK at 0.5104,
        mean 0.4594; 15 of 3050 port registers over [open: ...]

The release run fails only on the one item of the pending list, the port
registers at SS, because the release bars let no open item pass. Every
other check passed, ``record`` among them. The clone lay outside the
project's folder, so ``lock`` had nothing to compare (N/A); ``signoff
lock`` in the project passes.

Listed misses
-------------

=====================================  ============================================================
Item                                   Figure
=====================================  ============================================================
Port registers from their mean, SS     51.0 ps against 45.5 ps, 15 of 3,050 registers over, worst
                                       ``u_rwd_ingress/skid_word_q[411]`` (run signoff-6)
Own clock report, SS                   port registers 48.4 ps from the mean, target 40
Own clock report, FF                   clock-pin slew 49.3 ps, target 45
=====================================  ============================================================

Every power and IR figure rests on the macros' 2 mW estimate and their
typical-only models, and is an estimate.
