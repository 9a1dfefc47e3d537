=====================================================
Run release-2: hand-off views of release 1.1
=====================================================

Release 1.1 is built by run route-5: ``make signoff`` from a clean checkout
of commit 02ca5dc, run once as one command with 8 threads. Its sign-off is
run signoff-7. The views below are those that its ``make views`` step wrote
into ``build/wcb/views`` from the final database (the ECO stage changed no
cell). No view is committed.

Views
-----

=====================  ==================================================================  ==============
File                   SHA-256                                                             Bytes
=====================  ==================================================================  ==============
``wcb.gds``            cd5d673df7ee1fa9ce4c402492e2797b2a4db7d8c895c27c7871baaec693c09b    112,281,930
``wcb.lef``            78f0c108f8df7d0e52bf20962faad2f561d5a87bba9658ef2115063779eb2694    324,253
``wcb.v``              c9b8b9a802e9982259afeedc5aa79ead1011f90ca145cb180c0950e9f918e439    11,950,703
``wcb.spef``           b85729d7b4e279a4fcce16262a819c0a9130b468e48efa94714faee6156ab89a    130,547,603
``wcb_func.sdc``       265cbfeddc9fd285599ec830df43c7e493c6c7f871ff2f0f3638181ae8fa287d    853,267
``wcb_shift.sdc``      84ccb7ae5ac388f1de1bc2c5743ec3bff21342f66b1024661aca7adb0d9633b9    912,046
``wcb_slow.lib``       11c41f5590fbb8199682c46f0a7d7102f7de0f32cf4a2dbf0eaa5163ca8b7436    1,650,993
``wcb_fast.lib``       4263efac63e3a8dd61cfbdf194c400f7b5a3adc43cf4fa95dc57d823c32fc563    1,646,665
=====================  ==================================================================  ==============

The checksums were taken with ``sha256sum`` in the run's ``build/wcb/views``
after the command's views step. The abstract is byte for byte the one of
release 1.0, since the floorplan, pins and grid did not change. The IR
report is printed by ``tests/ir/ir_report.py`` on the run's sign-off
output; its figures are in run signoff-7.

What was run
------------

- ``make signoff`` (run route-5): every stage, the ECO stage, the views,
  ``signoff run signoff/wcb.toml`` (run signoff-7) and ``make own-checks``.
- ``signoff run signoff/wcb.toml --release --out build/signoff/release`` on
  the same database and commit, started beside the sign-off step once the
  views were written. Its verdict is below.
- ``klayout`` with ``flow/layout_image.py`` on the final DEF, as ``make
  image-final`` runs it, for ``doc/routed.png``.

What was not run: ``signoff run --record``, since the ``record`` check
passed on ``runs/signoff.csv`` as it stands (route-4's figures, within its
2% bounds); a second ``make signoff`` at the release commit to show that
the checksums repeat; the views of an ECO that changes cells.

Verdict
-------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3048 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=10313 wire_length_um=6.0879e+05 power_mw=68.805 period_ns=0.909
            setup_slack_ns=0.017492 hold_slack_ns=0.002016 ...
   SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars let no open item pass, and the pending list is empty, so
every check passed or had nothing to judge. The clone lay outside the
project's folder, so ``lock`` had no lock to compare (N/A); ``signoff
lock`` in the project passes. The project's own clock report misses one of
its targets on this database (run signoff-7), which the command does not
judge.
