=====================================================================
Run grt-3: port budgets read again at global route, all leaves moved
=====================================================================

Run grt-3 took the flow of commit ba5c524, with every leaf buffer more than
3 um away moved (the committed flow moves those over 15 um), through the
clock tree and global routing stages, 8 threads, from the placement of run
route-3 (its stages up to placement were copied, their inputs unchanged).
It tried two changes, each against a miss of run signoff-5. The global
route figures here were read on each stage database by an earlier copy of
``flow/clock_groups.tcl`` and ``flow/clock_groups.py`` (the committed
script gives the same figures on route-3's global route database, hold at
FF -7.8 against -7.6 ps), the sign-off figures from
signoff-5's own timing tables.

Hold at the ports
-----------------

Sign-off found -10.8 ps of hold at FF on ``rwd_data`` inputs. The path of
the worst, read on route-3's global route database
(``5_1_grt.odb``) with the constraints read fresh, shows that it was
already there before detailed routing:

.. code-block:: text

   Startpoint: rwd_data[435] (input port clocked by clk)
   Endpoint: u_rwd_ingress/skid_word_q[435]$_DFF_P_
                           0.0  251.6 v input external delay      (routed, extracted)
        2  13.8  38.5   18.8  271.3 v input922/Y (BUFx2_ASAP7_75t_L)
                 47.8    9.5  280.7 v u_rwd_ingress/skid_word_q[435]$_DFF_P_/D
                10.8    0.4  281.3 ^ u_rwd_ingress/skid_word_q[435]$_DFF_P_/CLK
                             -10.3   slack (VIOLATED)

   u_rwd_ingress/skid_word_q[435]$_DFF_P_/D  310.8  303.2  -7.6 (VIOLATED)   (global route estimate)

The global route stage's own hold repair had ended at +18.0 ps, its margin.
The port budgets count from the register nearest the registers' mean
clock arrival, which ``constraints/wcb_func.sdc`` chooses when it is read.
The tree stage read it on placement estimates and wrote the chosen register
into its SDC (``4_cts.sdc``: ``-reference_pin
u_combine/g_entry[21].tag_q[28]$_DFF_P_/CLK``), and the global route stage
loaded that file, so its repair timed the inputs from a register that
arrived about 25 ps after the mean at FF on the global route's parasitics.
Sign-off chooses again on the extracted design.

The global route stage now reads the constraints again, with the global
route parasitics, just before its timing repair (``flow/grt_pre.tcl``), and
the ECO stage does so on its extraction. In run grt-3 the repair then found
1,214 hold endpoints (1,438 in route-3) and ended at +17.1 ps in its own
view. Read with the reference chosen over SS, TT and FF together, the
stage's database has +2.7 ps of hold at FF, +7.3 ps at TT and +4.4 ps at
SS, against -7.6, -1.8 and +3.1 ps on route-3's. The reference register
differs between a two-corner and a three-corner choice by a few
picoseconds at FF, which the 18 ps margin covers.

Leaf buffers
------------

The 12 clock pins over the slew limit in signoff-5 (95.4 ps at TT) are all
on one net, ``clknet_2_0_0_u_combine/g_entry[20].entry_clk``. Its leaf
buffer stands at x = 96.5 um; its 12 tag registers at x = 79.7 to 82.1 um
and y = 95.0 to 128.0 um. The routed net is 94 um long: 6.3 um on M2,
62.8 um on M3, 16.3 um on M4 and 8.7 um on M5. Over the whole routed
design, the 1,210 clock nets that drive registers use 6,144 um of M2 and
8,446 um of M3 and 244 um of M6, while the 632 that drive buffers use
4,035 um of M6 and 5,386 um of M7: the global router gives the clock layers
only to nets that drive buffers. The global route estimate of route-3
already gave this net 131.5 ps.

Run grt-3 moved every leaf buffer more than 3 um from the median of its
registers to that median (136 buffers, 814 um in all). At the end of the
tree stage setup read +3.9 ps (-24.3 ps in route-3); at the end of global
route, setup +25.6 ps at SS and the worst clock pin slew 63.9 ps, with no
pin over 55 ps at TT. But the mean clock arrival moved 10 ps earlier, and
the registers whose leaves did not move arrived later against it. Port
register arrivals at SS, global route estimate, against the mean of all
registers:

================================  =================  =================
Group                             route-3            grt-3
================================  =================  =================
DRAM output head (622)            -4.2 to +54.7 ps   +6.6 to +69.1 ps
RwD head (644)                    -4.9 to +53.4 ps   +6.2 to +67.6 ps
RwD skid (644)                    -45.0 to +43.7 ps  -55.3 to +43.8 ps
Combine entry tags (1,840)        -28.2 to +58.8 ps  -59.1 to +57.2 ps
Flit register (374)               -40.9 to -35.0 ps  -60.7 to -55.2 ps
================================  =================  =================

Route-3's global route figures above came within 5 ps of its sign-off
(DRAM head +50.2 ps, 59 registers over 45.5 ps in both). The leaf move was
therefore narrowed to the far leaves (run grt-5). Run grt-3 was not
routed in detail.
