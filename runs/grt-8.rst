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

The FF clock pin slew target stays missed on route-4. A fix must shorten
the combine entries' leaf nets themselves, for instance by smaller
clusters below the entry gates.
