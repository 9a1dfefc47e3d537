=========================================================
Run grt-5: far leaf buffers, and far branch buffers too
=========================================================

Two tree stages from route-3's placement (stages up to placement copied,
inputs unchanged), 8 threads, with the buffer move of ``flow/cts_post.tcl``
limited to buffers more than 15 um from the median of their loads:

- leaves only, the flow of commit ba5c524: 10 leaf buffers moved, 206 um
  in all. Its tree stage is the one that run route-4 then built from a
  clean checkout (same moves, 6,291 hold buffers, setup -25.58 ps and hold
  +14.31 ps at the stage's end in both).
- leaves and branches: 10 leaf buffers (206 um) and 43 branch buffers
  (1,125 um). Setup at the stage's end +22.5 ps, 4,673 hold buffers.

Both were judged on a global route of the tree database alone
(``flow/clock_groups.tcl`` with ``GROUPS_ROUTE=1``, SS; the route-3 and
far-leaves columns by an earlier copy of that script with the same steps),
against route-3's tree database on the same measure. The leaves-only variant then ran the
global route stage itself (``5_1_grt``, 6 threads), read by
``flow/clock_groups.tcl`` on the stage's database.

==================================  ===========  ===========  ===========  =============
Figure, SS, from the mean           route-3      far leaves   and branches far leaves,
                                    tree alone   tree alone   tree alone   global route
==================================  ===========  ===========  ===========  =============
DRAM output head, latest            +42.3 ps     +56.7 ps     +56.4 ps     +50.2 ps
RwD head, latest                    +33.0 ps     +55.5 ps     +61.5 ps     +49.1 ps
RwD skid, earliest / latest         -45.4/+44.3  -46.8/+44.1  -54.0/+61.1  -47.5/+49.1
Combine entry tags, latest          +77.0 ps     +46.0 ps     +78.6 ps     +57.6 ps
Flit register, earliest             -41.0 ps     -41.9 ps     -49.4 ps     -43.5 ps
Worst clock pin slew (any corner)   187.3 ps     74.2 ps      73.9 ps      68.0 ps
==================================  ===========  ===========  ===========  =============

On route-3's own global route stage the same figures were: DRAM head
+54.7 ps, RwD head +53.4 ps, skid -45.0/+43.7 ps, combine tags +58.8 ps,
flit register -40.9 ps, clock pin slew 131.5 ps. The leaves-only variant
thus keeps the port registers where route-3 had them (within about 5 ps
either way) and halves the worst clock pin slew; the branch moves spread
the port registers again and were dropped. At the end of the leaves-only
global route stage: setup +27.9 ps at SS, hold +22.0, +26.6 and +11.9 ps
at SS, TT and FF (the reference register chosen over the three corners
together), 322 hold buffers in the stage, 65% utilization.
