=====================================================================
Run grt-10: slow leaves centred on their registers at the global route
=====================================================================

The global route stage of the flow at commit 02ca5dc with one step added
before the port-register balancing (``flow/leaf_slew.tcl``), 4 threads, on
the tree database of run route-5 (whose tree stage repeated route-4's:
6,291 hold buffers). It decided that the step goes into the flow for the
next clean run. The run stopped after the global route stage, so it has no
routed or extracted figures.

Cause
-----

Run grt-8 found route-4's only clock pin slew fault at FF on one leaf net,
``clknet_2_1_0`` of combine entry 20's gate: seven tag registers in two
groups 14 to 19 um apart, the leaf buffer at the west group (the median of
its registers, where the tree stage's leaf move puts it) and three east
registers on 15 to 35 um of signal wire. Grt-9's split of every such leaf
(54 buffers) removed the fault but cost setup. A probe of route-5's global
route database (FF libraries, the global route's estimate, every register
clock pin read; not committed) shows the same leaf alone:

.. code-block:: text

   58.9 ps  clknet_2_1_0 of combine entry 20, BUFx12 at (82.6, 117.9), 7 registers, farthest 35.0 um
            tag_q[21] (97.3, 97.6) 58.9 ps, tag_q[44] (101.6, 117.3) 55.3 ps, tag_q[23] (97.2, 117.9) 54.7 ps
   26.2 ps  next worst leaf of registers (combine entry 24)

Step
----

A leaf (a tree buffer's net with registers only) whose worst register clock
pin slew at FF exceeds 35 ps on the global route estimate moves its buffer,
with the tree builder's dummy loads, to the centre of its registers'
bounding box; the buffer and its input net stay, so its arrival changes
little. The move is kept only if the leaf's worst slew fell. The bound lies
under the specification's 45 ps at FF and above every other leaf of the
probe.

Result
------

The stage's own lines:

.. code-block:: text

   leaf_slew: clknet_2_1_0_u_combine\/g_entry\[20\].entry_clk moved 15.3 um, worst clock pin slew at FF 68.0 -> 31.1 ps
   leaf_slew: 1 leaf buffers moved, 0 moved back
   port_balance: after, port registers -38.2 to +26.4 ps from the mean, 0 over 45.5 ps

=============================================  =============  =============
Figure, global route                           route-5        grt-10
=============================================  =============  =============
Worst clock pin slew of the leaf, FF (stage)   68.0 ps        31.1 ps
Worst register leaf, FF (probe)                58.9 ps        26.2 ps
                                               (entry 20)     (entry 24)
Port registers after the balancing step, SS    -38.2/+26.4    -38.2/+26.4
Hold buffers in the stage's repair             306            305
Setup at SS (stage report)                     +27.95 ps      +23.80 ps
Hold at FF (stage report)                      +12.26 ps      +13.30 ps
Setup / hold, SS (probe)                       +2.5 / +22.0   +2.5 / +22.0
Setup / hold, TT (probe)                       +96.6 / +20.8  +96.6 / +20.8
Setup / hold, FF (probe)                       +144.7 / +7.0  +144.7 / +7.0
=============================================  =============  =============

The probe reads the stored database in a session of one corner, without
the flow's scenes, and its figures are lower than the stage's own; its
worst paths are the same in both runs. The stage's worst setup path moved
from ``new_merged_q`` to an RwD address copy (``g_copy[2].out[38]``) that
feeds the merge compare, which the moved buffer does not clock; the 4 ps
are the repair's own spread between two runs, not read further. The step is
in the flow from this commit; its routed figures come from the next clean
run.
