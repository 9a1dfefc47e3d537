=====================================================================
Run grt-9: leaves with apart register groups split (trial)
=====================================================================

The global route stage of the flow at commit f5c0109 (with the balancing
step of grt-7), 4 threads, on run route-4's tree database changed by a
trial step. It decided that the step is not taken into the flow as it
stands. The trial step is not committed; its rule is given here.

Trial step
----------

Following run grt-8, a leaf's registers were grouped by single linkage at
8 um. Each group other than the one nearest the leaf buffer, whose
nearest register stood more than 12 um from that buffer, got a copy of
the leaf buffer (BUFx12) at its centre, fed from the leaf's own input
net. It was applied to route-4's tree database in a plain session (then
power connection and legalisation, 1.0 um largest move): 54 buffers
for 80 registers, most of them combine entry tags, the line-store stage
registers, the RwD skid and the DRAM spare word. The combine entry 20
leaf of grt-8 got two.

Result
------

=============================================  =============  =============
Figure, global route estimate                  grt-7          grt-9
=============================================  =============  =============
Worst register clock pin slew (any corner)     68.0 ps        under 53.0
                                                              ps (a macro
                                                              clock pin
                                                              is worst)
Setup at SS                                    +27.9 ps       -6.0 ps
Hold at SS / TT / FF                           +22.0 / +21.5  +29.6 / +26.1
                                               / +12.3 ps     / +10.7 ps
Hold buffers in the stage's repair             306            649
Port registers after the balancing step        -38.2/+26.4    -41.8/+34.2
DRAM spare word, mean from the registers' mean -30.0 ps       -43.5 ps
Stage time (4 threads against 8)               30 min         27 min
=============================================  =============  =============

The step removes the slew fault that grt-8 found, but it costs 34 ps of
setup after the stage's repair and twice the hold buffers. A copy that
drives one to three registers from the leaf's input net is faster than
the shared leaf, so those registers' clocks come early. The paths that
fail were not read in this run. A usable step needs each copy's arrival
matched to its old leaf, with a smaller buffer or a tap chosen by
arrival as in the balancing step, and fewer copies: on route-4 only one
leaf (combine entry 20) misses the FF target.
