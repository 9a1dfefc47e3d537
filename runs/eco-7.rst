=====================================================================
Run eco-7: hold repair by flavour swap on route-5's routed database
=====================================================================

Run eco-7 ran the ECO stage on a copy of the routed database of run route-5
(commit 02ca5dc), with ``flow/eco.tcl`` as edited for this run and 4
threads, beside the first stages of another run. The stage's hold margin
was raised on the command line from 2 to 6 ps (``ECO_HOLD_MARGIN=6``), so
that it had one endpoint to repair: the scan-in pin
``u_rwd_ingress/skid_word_q[547]/SI`` at +2.02 ps at FF, next worst +9.03
ps. Its aim was to exercise the stage's path for changed cells, which no
run had completed since route-3.

Cause
-----

The one short path runs from ``u_line_store/stage_be_q[31]`` through two
hold buffers (``BUFx2_ASAP7_75t_R``) to the skid register, whose leaf the
port balancing delays on purpose (69.7 ps through its last leaf buffer at
FF). The buffers are already the slowest flavour, so the stock repair can
only add a third buffer. A buffer needs a placement step and a detailed
route, whose passes sweep the whole die and did not finish in 80 minutes
on route-3. A slower flavour of a cell on the path keeps its footprint and
pin shapes, so every wire stays valid.

Fix
---

The stage now repairs hold in two steps. First, for each endpoint within
the margin, the cells on its worst path are tried in a slower flavour of
the same footprint, nearest the endpoint first; a swap stands only if the
endpoint gains, setup at SS stays above its margin, hold elsewhere and the
count of slew violators do not get worse. Buffers are then added only for
what is left.

Trials
------

==========  =====================================================  ==============================================
Trial       What ran                                               Result
==========  =====================================================  ==============================================
a           margin set in the environment                          no repair: ``flow/config.mk`` exports 2 ps,
                                                                   which wins over the environment
b           margin on the command line, the swap step              1 swap, then the buffer repair stopped on
                                                                   ``EST-0104`` (inconsistent parasitics state)
c           estimates and extraction read again after the swaps    1 swap, hold +9.03 ps before routing; the
                                                                   buffer repair, with nothing to do, destroyed
                                                                   the wires of the 5 nets on the swapped flop,
                                                                   and the stage's own check stopped it
d           buffer repair only with a miss left; nets without      1 swap, no net routed again, 0 nets without
            wires routed again in every case                       wires, hold +9.03 ps after extraction
==========  =====================================================  ==============================================

Trial c's closing lines:

.. code-block:: text

   eco: route violations 0, nets without wires 5, unannotated drivers 986 -> 991, partly annotated 0 -> 0, unplaced 0
   eco: hold WNS FF (ps)             2.02      -4.17

Trial d's:

.. code-block:: text

   eco: hold round 1, 1 endpoints within the margin, 1 flavour swaps
   eco: 1 cells on short paths given a slower flavour
   eco: holdvt setup SS    17.49 ps, TNS       0.00 ps | hold FF     9.03 ps, TNS      0.00 ps | slew violators 0 | setup/hold endpoints 0/0
   eco: 0 cells added, 0 resized, 1 swapped
   eco: flavour swaps only, every wire kept and no net routed again
   eco: route violations 0, nets without wires 0, unannotated drivers 986 -> 986, partly annotated 0 -> 0, unplaced 0
   eco: item                       before      after
   eco: setup WNS SS (ps)           17.49      17.49
   eco: hold WNS FF (ps)             2.02       9.03

The swapped cell is ``u_line_store/stage_be_q[31]``, from
``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R``. The stage took 19
minutes, two extractions included, on a machine shared with another run.

Trial c also answers a question left by runs eco-2 and eco-3: a repair
command that ends with the incremental global route open destroys the
wires of the nets on cells that were swapped before it, even when it
changes nothing itself. The stage's closing check caught it (``FLW-966``).
Before this run the stage took a database with flavour swaps only as fully
wired without counting, so a setup repair by swaps alone would have
stopped there too; it now counts the nets without wires and routes them
again.

Sign-off of the result
----------------------

``signoff run signoff/wcb.toml --only parasitics,slack,lvs,routing,electrical``
on trial d's final database and GDS, in the same copy:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 186 s
   PASS  electrical   13 of 13 items passed, 582 s
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  slack        36 of 36 items passed, 588 s
   PASS  routing      6 of 6 items passed, 1070 s
   figures: wire_length_um=6.0879e+05 period_ns=0.909 setup_slack_ns=0.017492 hold_slack_ns=0.009028
   SIGNOFF PARTIAL wcb (not signed off): 5 passed; not run: ...

Hold at FF reads +9.03 ps in both modes, as the stage's own extraction
said, and setup +17.49 ps at SS, as before the swap.

What was not run
----------------

The buffer path (added cells, detailed route of the changed nets) was not
exercised, since the swaps left nothing for it. The other sign-off checks
were not run on trial d's database. The margin of 6 ps was a
setting of this trial only: the flow keeps 2 ps (``flow/config.mk``).
