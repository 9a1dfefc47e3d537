=====================================================================
Run route-10: make signoff at fd68819, restarted from the ECO stage
=====================================================================

Commit fd68819 changed the ECO stage (run eco-11) after run route-9. In
route-9's checkout, with its build folder, the checkout was moved to
fd68819 and ``make signoff`` was started once, as one command, at 03:40,
with 8 threads. The stages before the ECO stage found their inputs'
content unchanged and were kept:

.. code-block:: text

   synth: inputs unchanged, kept
   floorplan: inputs unchanged, kept
   place: inputs unchanged, kept
   cts: inputs unchanged, kept
   route: inputs unchanged, kept
   final: inputs unchanged, kept

The ECO stage ran again from the routed and filled database, followed by
the final report and GDS steps, the views, ``signoff run
signoff/wcb.toml`` (run signoff-14) and the project's own checks; the
command exited with status 0 at 04:27, after 47 minutes:

.. code-block:: text

   eco: 2 flavour swaps, 0 resized, 0 added, 0 nets routed again
   eco: route violations 0, nets without wires 0, unannotated drivers 986 -> 986, partly annotated 0 -> 0, unplaced 0
   eco: setup WNS SS (ps)           -4.58       3.93
   eco: hold WNS FF (ps)             8.05       8.05
   SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   real    47m9.264s
   make exit 0

The final DEF is the same file as route-9's (MD5 sum
44162eb0d9cc980dadf8b8b71bed27c5), and the 103 figures of the sign-off's
``report.json`` equal route-9's except the RTL simulation's run time
(1.76 s against 1.16 s).

What this decides
-----------------

- The head's ECO stage leaves the flow's usual path (flavour swaps
  alone, nothing routed) as it was: same swaps, same database, same
  sign-off.
- This is not a run from a clean checkout: the stages before the ECO
  stage are route-9's results, whose inputs are the same files at
  17831f4 and fd68819.
