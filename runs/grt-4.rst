=================================================
Run grt-4: branch buffers moved to their loads
=================================================

In route-3's global route, the 59 latest DRAM head registers (+51 to
+55 ps after the mean at SS) all hang below one branch buffer,
``clkbuf_6_52_0_clk_regs``, while the leaves below its sibling
``clkbuf_6_53_0_clk_regs`` arrive at +24 ps. That branch buffer stood
36 um from the median of its seven loads, and its net was routed over
141 um against a 61 um half perimeter.

Run grt-4 took the flow of run grt-3 and moved, after the tree, every tree
buffer with two loads or more (leaves first, then branches) to the median
of its loads when more than 3 um away: 141 leaf buffers (823 um) and 189
branch buffers (2,257 um). The tree stage, 8 threads from route-3's
placement, ended at -8.4 ps of setup at SS, and its hold repair, which
passed -59.7 ps on the way, inserted 6,372 buffers.

It was judged on a global route of the tree stage's database alone
(the steps of ``flow/clock_groups.tcl`` with ``GROUPS_ROUTE=1``, run by an
earlier copy of that script: layer settings of ``flow/grt_pre.tcl``, no
repair), against the same
measure on route-3's tree database:

==================================  ====================  ====================
Figure, SS, global route of tree    route-3               grt-4
==================================  ====================  ====================
DRAM output head from the mean      -3.9 to +42.3 ps      +9.9 to +163.6 ps
RwD head from the mean              -4.7 to +33.0 ps      +7.9 to +164.5 ps
Combine entry tags from the mean    -28.5 to +77.0 ps     -68.2 to +36.4 ps
Worst clock pin slew                187.3 ps              53.2 ps
Setup WNS at SS                     -87.3 ps              -129.6 ps
==================================  ====================  ====================

The branch moves shortened the nets below them but put the distance on
single wires from their parents, which the H-tree had balanced, and the
DRAM and RwD heads came out over 160 ps late. The change was dropped.
This measure (a global route of the tree database without the stage's
repairs) differs from the global route stage by up to 20 ps on route-3
(DRAM head +42.3 against +54.7 ps), so it served only to compare the
variants.
