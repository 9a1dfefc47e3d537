=====================================================================
Run signoff-11: the record of figures renewed from route-8's database
=====================================================================

The sign-off inside run route-8's ``make signoff`` (run signoff-10)
passed every check of the design and failed only ``record``: the wire
length, 623,425 um, lay 2.4% above the 609,086 um that
``runs/signoff.csv`` held from route-4's database, with 2% allowed. The
global route's layer change of commit f1376a4 moves wire from M2 and M3
to the layers above, and run drt-3 had measured 3% more wire at global
routing, so the figure moved by that change and not by a fault.

The command's procedure after a change that moves the figures is to run
it with ``--record`` and commit the file. This run is
``signoff run signoff/wcb.toml --record -j 4`` in route-8's checkout, on
route-8's database, from 22:42 to 23:07 (25 minutes, beside other runs):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 441 s
   PASS  routing      6 of 6 items passed, 1335 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       16 of 16 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1442 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check gave the items of signoff-10. The file's changes:

======================  ============  ============
Figure                  route-4       route-8
======================  ============  ============
cell_area_um2           10316.3       10345.7
hold_slack_ns           0.003605      0.008096
power_mw                68.7681       69.2259
setup_slack_ns          0.012193      0.003927
wire_length_um          609086        623425
======================  ============  ============

The other 13 figures are unchanged. A run with ``record`` N/A is not the
sign-off of the design by itself; the plain sign-off on the renewed file
is run signoff-12.
