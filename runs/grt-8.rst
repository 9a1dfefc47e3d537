=====================================================================
Run grt-8: far registers moved off their leaf after the tree (trial)
=====================================================================

The tree and global route stages on run route-4's placement, 8 threads,
with the flow of grt-7 and one trial step added to ``flow/cts_post.tcl``
after the leaf buffer moves. It decided that the step is not taken into
the flow. The trial step is not committed; its rule is given here.

Cause looked at
---------------

Route-4's worst clock pin slew was 58.9 ps at SS, 52.0 ps at TT and
49.3 ps at FF, on ``u_combine/g_entry[20].tag_q[21]``. The
specification's own targets are 80, 55 and 45 ps (clocking section), so
FF misses. The three corners differ little, so the slew comes from the
wire, not the buffer. That register stood 34 um from its leaf buffer,
whose other six registers stood within 10 um of it. Route-4's tree had 16
leaf nets with a register more than 20 um from their buffer.

Trial step
----------

A register more than 20 um from its leaf buffer moved to the nearest leaf
of the same clock domain whose buffer was at most 12 um from it, at least
10 um nearer than its own, and drove at most 15 registers. Where no such
leaf existed, the far registers of that leaf got a copy of its buffer
beside them, fed from the same net. On the tree stage it moved 7
registers and added 8 buffers, all but one for combine entry tags.

Result
------

=============================================  =============  =============
Figure, global route estimate                  grt-7          grt-8
=============================================  =============  =============
Worst clock pin slew (any corner)              68.0 ps        65.5 ps
  at                                           entry 20       entry 20
                                               tag_q[21]      tag_q[44]
Setup at SS                                    +27.9 ps       +9.8 ps
Hold at SS / TT / FF                           +22.0 / +21.5  +20.8 / +11.6
                                               / +12.3 ps     / +2.0 ps
Port registers before the balancing step       -47.5/+50.2    -45.1/+93.5
Port registers after it                        -38.2/+26.4    -35.7/+37.7
Hold buffers, tree stage / global route        6,291 / 306    6,246 / 319
=============================================  =============  =============

The worst slew fell by only 2.5 ps and moved to another tag register of
the same entry, 18.7 um from its leaf buffer. Distance from the buffer is
therefore not the whole cause: the leaf nets of a combine entry's 46 tag
registers, spread over about 35 um, are long wherever the buffer stands.
Setup and hold at FF lost 18 and 10 ps. This run also rebuilt the tree,
and the tree stage's repair differed (6,246 hold buffers), so not all of
that loss can be laid to the step; it was not taken further.

A third variant gave the tree builder a sink cluster diameter of 25 um
(4 threads). Its log showed that a given diameter turns off the tree
builder's clustering by buffer load: the register tree got 174 clusters of
up to 30 registers, against 480 chosen automatically. It was stopped
during the tree stage, with no figures.

Route-4's FF miss, read again
-----------------------------

Route-4's final database with its extraction, FF libraries, 4 threads,
every register clock pin's slew read (a probe, not committed). Only three
pins exceed 45 ps, all on one leaf net; the next worst pin in the design
is at 24.3 ps:

.. code-block:: text

   clknet_2_1_0_u_combine/g_entry[20].entry_clk, BUFx12 at (82.2, 117.7), input slew 13.8 ps, output 16.5 ps
   tag_q[11]  (82.4, 119.1)   17.4 ps      tag_q[21]  (96.7,  97.5)   49.3 ps
   tag_q[40]  (82.3, 111.2)   17.3 ps      tag_q[23]  (96.5, 117.7)   45.7 ps
   tag_q[34]  (82.5, 121.2)   20.8 ps      tag_q[44]  (100.9, 117.2)  46.1 ps
   tag_q[31]  (82.5, 126.6)   24.3 ps
   parent net's driver clkbuf_0 of the same gate at (96.5, 117.5)

The leaf holds two clusters 14 to 19 um apart. Its buffer stands at the
west cluster (the median of its seven registers), and the three east
registers sit beside the parent's buffer, on a signal-layer wire. The
other 108 registers that stand more than 12 um from their leaf buffer
are below 25 ps, so distance alone does not select the fault. The next
step is a rule on a leaf's clusters, not on one register's distance: a
leaf whose registers form two groups more than 12 um apart gets a second
buffer for the group away from its own. It is to be judged at the
global route against grt-7 on the same tree, without rebuilding the tree,
so that the tree stage's repair does not change.
