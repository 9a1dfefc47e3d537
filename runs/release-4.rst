=====================================================
Run release-4: hand-off views of release 1.3
=====================================================

Release 1.3 is built by run route-16: ``make signoff`` from a clean clone
of commit ea73f82, run once as one command with 8 threads. Its sign-off is
run signoff-17 (``SIGNOFF PASS wcb: 28 passed``), and the project's own
checks passed in the same command (7 of 7). The views below are those that
its ``make views`` step wrote into ``build/wcb/views`` from the final
database, after the ECO stage had swapped four clock buffers. No view is
committed.

Views
-----

=====================  ==================================================================  ==============
File                   SHA-256                                                             Bytes
=====================  ==================================================================  ==============
``wcb.gds``            d09592247e994205e1f06f6706812f7e4aa662b18e144fb6ea8416008ad55a78     109,658,872
``wcb.lef``            3cbcf6b33276630b6781fa2d6ace370d9991222bfcb4c3eeb0954be27577ed5e         323,766
``wcb.v``              3f6dc8ac7401e4ad7f48733aa704cec4220d6198366ea4124fcbe99b2acac2ea      11,992,403
``wcb.spef``           162dab304abafadc74360a55c3019f73851838e0a146cfa5ddf53cf92c766fdf     123,493,335
``wcb_func.sdc``       facd635b81858d209dcae7b5b41ea63eb3069ef66425512f894bb1a29528bc75         837,843
``wcb_shift.sdc``      4e7fa07194debe4c440d920d6c3e3a7b2d5f62815c6b4b3c031e023ae563eca6         885,082
``wcb_slow.lib``       68fd45ffd6aee2d5c9072313f1b380fe5fe46c928aabeefe7c694f08b1b1a69f       1,651,107
``wcb_fast.lib``       df3a479ec2aa9a19e8c78088fd688e77b1ee5e6c07c788ed0c6adfee9719997a       1,646,802
=====================  ==================================================================  ==============

The checksums were taken with ``sha256sum`` in the clone's
``build/wcb/views`` after ``make signoff``, and again after ``make
release``, with the same result. The abstract, the netlist, both
constraint views and both timing models are byte for byte those that
route-15's database gave after the same ECO (run signoff-16); the GDS and
the SPEF differ from route-15's, as they carry the time of writing.

IR report
---------

The IR report is the output of ``python3 tests/ir/ir_report.py
build/signoff/wcb`` on the run's sign-off output, as the own checks printed
it (4,324 bytes, SHA-256
``bbfaae36c31f31908fe3e448488b8c59c96da13dede61efaeb0a0464de1640db``; the
same text was printed again after the release run). Its summary:

.. code-block:: text

   Rail                Measured            At 1.25x     Limit  Result
   VDD           8.34 mV   1.19%     10.42 mV   1.49%     3.00%  pass  (worst pin)  estimate
   VSS           8.03 mV   1.15%     10.04 mV   1.43%     3.00%  pass  (worst pin)  estimate
   Power by group                  mW    At 1.25x
     macro                      24.74       30.93  estimate
     total                      68.12       85.15  estimate
   ir_report: PASS every rail within 3.0% at 1.25 times the power

The macros' models carry no power, so the macro power, the total and every
drop rest on the limits' 2 mW a macro, and the report marks them as
estimates.

What was run
------------

- ``make signoff`` (run route-16): every stage, the ECO stage, the views,
  ``signoff run signoff/wcb.toml`` (run signoff-17) and ``make
  own-checks``, 15:24 to 18:52.
- ``make release`` in the same clone and command, 18:52 to 19:14: ``make
  sources`` again (the feed points written as committed; ``git status``
  clean afterwards), the views found up to date, then ``signoff run
  signoff/wcb.toml --release --out build/signoff/release``.
- ``make image-final`` in the clone, whose picture equals
  ``doc/routed.png`` byte for byte.

Verdict
-------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1332 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... die_area_um2=21377 cell_area_um2=10263 wire_length_um=5.7748e+05 power_mw=68.116
            setup_slack_ns=0.000516 hold_slack_ns=0.005015 ...
   SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars let no open item pass, and the pending list is empty, so
every check passed or had nothing to judge. The clone lay outside the
project's folder, so ``lock`` had no lock to compare (N/A). No ``[[fault]]``
is listed, so ``faults`` had nothing to plant. What was not run: a second
``make signoff`` to show that the GDS and SPEF differ only in their time of
writing.
