=============================
Sliven-WCB Integration Notes
=============================

1. Block
========

Sliven-WCB is delivered to the chip as a hardened block, flat in ASAP7, with
the views below. ``make views`` writes them from the final database into
``build/wcb/views``, and ``make views-check`` checks them against the
specification, the RTL and the netlist. The figures in these notes come from
the final database of run route-16, a ``make signoff`` from a clean
checkout of commit ea73f82, and from its sign-off, run signoff-17. Each
table names its run in its caption, so that it can be updated from the
final run. Run signoff-17 gives the verdict SIGNOFF PASS, and the project's
own checks, the clock report among them, all pass on the same database.

The hand-off views are listed below.

.. table:: Hand-off views (run route-16)

   =======================  =================  ================================================
   View                     File               Content
   =======================  =================  ================================================
   Layout                   ``wcb.gds``        Top cell ``wcb``, die boundary on DIEAREA
   Abstract                 ``wcb.lef``        Signal pins, supply pins on M9, obstructions
   Netlist                  ``wcb.v``          Final netlist, supply pins left out
   Parasitics               ``wcb.spef``       One extraction, for both corners
   Constraints              ``wcb_func.sdc``,  One file a mode, port budgets against the slow
                            ``wcb_shift.sdc``  clock tree
   Timing models            ``wcb_slow.lib``,  SS and FF, each written in a session of its own
                            ``wcb_fast.lib``
   IR report                printed            ``tests/ir/ir_report.py`` on the sign-off output
   =======================  =================  ================================================

The outline is the die of the specification, section 3.1 (Outline),
128.736 x 166.050 um, with its origin at the lower left corner. The view
checks hold the abstract and the GDS to it.


2. Pins
=======

Every port of the RTL top is a pin of the abstract, on the edge of its
neighbour, as the specification gives in section 3.4 (Pins). The pin placer
spreads each group along its edge, using every second track. The pins are
0.024 um wide on M4 and M5 and 0.032 um wide on M6 and M7. The placement of
each group is given below, measured on the abstract.

.. table:: Pin groups by edge and layer (run route-16)

   ============================  ======  =====  =======  =============================
   Group                         Edge    Pins   Layers   Extent along the edge (um)
   ============================  ======  =====  =======  =============================
   M2S RwD (``rwd_*``)           west    648    M4, M6   y 30.10 to 163.50
   BIRsp (``birsp_*``)           west    18     M4, M6   y 35.53 to 93.61
   Flits (``flit_*``)            west    515    M4, M6   y 2.03 to 115.79
   Lines to DRAM (``dram_*``)    east    624    M4, M6   y 31.12 to 139.66
   Lookup (``dram_lkp_*``)       east    53     M4, M6   y 30.92 to 163.60
   Snoop requests (``snp_*``)    north   52     M5       x 45.32 to 62.03
   Register ring (``ring_*``)    south   106    M5, M7   x 27.08 to 37.14
   Clocks and resets             south   4      M5       x 2.32 to 35.34
   Test (``scan_*``)             south   20     M5, M7   x 2.89 to 119.15
   ============================  ======  =====  =======  =============================

The edges hold 1,181 pins (west), 677 (east), 52 (north) and 130 (south),
2,040 in all. The port tables with widths and directions are those of the
interface document, section 2 (Ports).


3. Clocks
=========

The block has two clock inputs on the south edge. ``clk`` is the core clock
at 909 ps, and ``ring_clk`` the register ring clock at 10 ns, asynchronous to
``clk``. The block has no generated clock and no clock output. Every
register behind a clock pin is inside the block, so the parent sees each
clock as a sink with the insertion delay below, taken from the project's
clock report (``make clock-report``) with the sign-off derates.

.. table:: Clock insertion delay at the registers (run route-16, clock report)

   ============  ======  ==========  ==========  ==========  ================
   Clock         Corner  Earliest    Mean        Latest      Registers
   ============  ======  ==========  ==========  ==========  ================
   ``clk``       SS      387.6 ps    500.9 ps    560.8 ps    10,606
   ``clk``       FF      238.2 ps    303.8 ps    338.6 ps    10,606
   ``ring_clk``  SS      62.7 ps     74.3 ps     74.8 ps     65
   ``ring_clk``  FF      36.5 ps     42.9 ps     43.4 ps     65
   ============  ======  ==========  ==========  ==========  ================

The earliest figure is the early arrival, and the mean and latest are late
arrivals. The port budgets of the block count from the mean arrival at the
registers of the port paths, as sign-off measures it (470.4 ps at SS,
352.4 ps at TT and 285.8 ps at FF on ``clk``, run signoff-17). The timing
models state the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, without derates. The
figures are those of the final database of run route-16, after its ECO
stage had given four clock buffers of port register leaves a faster
flavour.

The parent must balance its own registers that talk to the block against
this insertion delay, and must declare ``clk`` and ``ring_clk`` asynchronous
to each other.


4. Resets
=========

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and may be asserted at any time, asynchronously, because each passes a
two-flop synchronizer in its own domain. The rules are given in the
interface document, sections 2.8 (Clocks and resets) and 8 (Resets). The
order that the parent must keep is listed below.

1. At power-on, both resets are asserted together, which clears the BITag
   epoch. The link layer is reset with them.
2. ``clk`` runs during reset, and ``ring_clk`` runs at 100 MHz whenever
   ``rst_n`` is asserted or released, since the core leaves reset only
   after the ring side has seen it.
3. A pulse is seen for certain when it lasts at least 1 ns on ``rst_n`` and
   at least 11 ns on ``ring_rst_n``.
4. The ready outputs rise 32 to 40 ``clk`` periods after ``rst_n`` rises,
   and ``ring_in_ready`` at most 7 ``ring_clk`` periods after ``ring_rst_n``
   rises.
5. After power-on, a core reset alone is used for recovery only, because it
   loses buffered lines whose completions were sent.

Inside the block each reset pin is held to 909 ps of data path delay into its
synchronizers, with no clock relation. The parent needs only glitch-free
reset nets.


5. Timing
=========

5.1 Port budgets
----------------

The external delay of each interface, and the internal budget that the block
keeps, are given in the specification, section 6.2 (Ports). The constraints
views carry them as input and output delays against the mean clock arrival
of section 3, with a reference pin on a register of the block, so they serve
the block's own timing and the parent's budgeting. In ``shift`` both clocks
run at 10 ns, and the scan ports have 4 ns.

5.2 Timing models
-----------------

The timing models are written by OpenSTA from the final netlist and its
parasitics, one corner in each session, with the functional constraints.
The corners are listed below.

.. table:: Timing model corners (run route-16)

   ==================  ==========  ======================  ===========================
   File                Corner      Library                 Conditions
   ==================  ==========  ======================  ===========================
   ``wcb_slow.lib``    SS          ``wcb_slow``            0.63 V, 100 C
   ``wcb_fast.lib``    FF          ``wcb_fast``            0.77 V, 0 C
   ==================  ==========  ======================  ===========================

Each data port has a setup and hold arc to its clock pin, and each output a
clock-to-output table by load. An output pin's model capacitance adds to
the parent's load. ``VDD`` and ``VSS`` are supply pins of the models. A
model carries no derate and no clock uncertainty, so the parent applies its
own. The block's 5% on cells and nets (10% on the macros) adds about 5 to
38 ps at the ports at SS and 3 to 23 ps at FF (run route-16).

The view check compares each model with the netlist and its parasitics at
the same corner, without derates and uncertainty, at every single-bit port
and both end bits of every bus. On run route-16, setup and hold agree
within 0.1 ps. The models' clock-to-output is later than the netlist's at
every output, by 10 to 15 ps at SS and 5 to 7 ps at FF, so the models are
that much pessimistic for setup at the parent and optimistic for the
parent's hold. The resets are timed by their maximum delay, and their model
arcs have no use at the parent.

Because the clock insertion delay lies inside the block, the inputs need a
large hold time at the block's clock pin and may arrive after the clock edge
there, as the sample of ports below shows. Each figure is the worse of the
rising and falling data edge. The clock-to-output figures are at 5 fF of
the parent's load plus the pin's own capacitance.

.. table:: Model arcs of sample ports, from the clock pin (run route-16)

   ====================  ==========  ==========  ==========  ==========
   Port                  Setup, SS   Hold, SS    Setup, FF   Hold, FF
   ====================  ==========  ==========  ==========  ==========
   ``rwd_data[0]``       -273.1 ps   321.6 ps    -185.9 ps   215.5 ps
   ``birsp_valid``       -261.3 ps   300.2 ps    -176.2 ps   206.1 ps
   ``snp_valid``         -215.8 ps   323.7 ps    -154.8 ps   212.8 ps
   ``dram_lkp_valid``    -248.9 ps   379.2 ps    -161.4 ps   230.5 ps
   ====================  ==========  ==========  ==========  ==========

.. table:: Model clock-to-output of sample ports (run route-16)

   ====================  ============  ==========  ==========
   Port                  Capacitance   SS          FF
   ====================  ============  ==========  ==========
   ``birsp_ready``       0.4 fF        590.1 ps    348.1 ps
   ``flit_valid``        3.0 fF        638.6 ps    368.6 ps
   ``dram_valid``        5.1 fF        677.8 ps    397.4 ps
   ``dram_lkp_done``     22.1 fF       657.2 ps    385.4 ps
   ====================  ============  ==========  ==========

The models give ``clk`` a clock tree path of 344.2 to 523.1 ps at SS and
210.6 to 317.3 ps at FF for its rising edge, without derates.


6. Test
=======

The block has full scan with nine chains, stitched by location. Chains 0 to
7 shift on ``clk`` and chain 8 on ``ring_clk``, so no chain mixes clocks.
``scan_en`` shifts and opens every clock gate. ``scan_mode`` bypasses the
reset synchronizers and holds the macros off. The chains are listed below.

.. table:: Scan chains (run route-16)

   =====================  ============  ======  ==========================  =========
   Chains                 Clock         Flops   Ports                       Inverts
   =====================  ============  ======  ==========================  =========
   0, 1, 3, 4, 5, 7       ``clk``       1,326   ``scan_in[n]``,             no
                                                ``scan_out[n]``
   2, 6                   ``clk``       1,325   ``scan_in[n]``,             yes
                                                ``scan_out[n]``
   8                      ``ring_clk``  65      ``scan_in[8]``,             yes
                                                ``scan_out[8]``
   =====================  ============  ======  ==========================  =========

The scan flops have only an inverted output, so a chain of odd length
inverts. Every chain shifts through all its flops on the routed netlist (run
route-16, ``tests/scan/run_scan_shift.sh``).


7. Register ring
================

The block is one node of the daisy-chained register ring. ``ring_in_*``
comes from the previous node and ``ring_out_*`` goes to the next, both on
``ring_clk``, with the packet of the interface document, section 7.1
(Packet). A node forwards every packet that is not a request for its own
number, and answers its own requests in their place.

``ring_node_id[5:0]`` is a static strap. Every node on one ring needs its
own number, and the number must not change while the block is out of reset.
The two instances of the block in the expander share one netlist and differ
only in this strap, which the parent ties with tie cells. The constraints
time it like the ring inputs, so any constant source meets them.


8. Lookup port
==============

The DRAM controller presents the line of every DRAM access other than the
block's own writes on ``dram_lkp_*``, and performs the access only after the
done pulse with its id. The rules for the controller are those of the
interface document, section 6.2 (Rules for the DRAM controller). Three
follow for the parent's wiring.

1. Each outstanding lookup has its own id, reused only after its done pulse.
2. ``dram_ready`` never depends on lookups or on accesses that wait for
   one, or the block and the controller wait on each other for ever.
3. ``dram_lkp_done`` has no ready, so the controller takes every pulse.


9. Power
========

9.1 Bumps and stripes
---------------------

The block is fed from bumps at 50 um pitch directly over it, with its
centre on a VDD bump site. At this outline the bumps form an array of three
by three, and the parent must place the block so that these sites fall on
its bump grid. The sites are listed below in block coordinates.

.. table:: Bump sites over the block (run route-16)

   ======  =========================================================  =====
   Net     Bump centres (x, y in um)                                  Count
   ======  =========================================================  =====
   VDD     (64.368, 83.025), (14.368, 33.025), (114.368, 33.025),     5
           (14.368, 133.025), (114.368, 133.025)
   VSS     (64.368, 33.025), (14.368, 83.025), (114.368, 83.025),     4
           (64.368, 133.025)
   ======  =========================================================  =====

The pads are taken as 25 um squares, as in the specification, section 5.2
(Bumps and feed points). A bump lands on the M9 stripes of its net, which
are the block's supply pins. The stripes run north to south from y 2.151 to
at most 164.560 um, 1.6 um wide, with VDD and VSS alternating at 3.2 um, so each net
has a stripe every 6.4 um. VDD has 20 stripes and VSS 19. The M8 mesh below
them belongs to the block.

9.2 Drop and power
------------------

The parent supplies each rail at the bumps. The drop inside the block, from
the bumps to the cell pins, is given below at the power of the workload run
on the final netlist, at the typical corner (0.70 V).

.. table:: Static drop inside the block (run signoff-17)

   ======  =========================  =========================
   Rail    At the workload's power    At 1.25 times the power
   ======  =========================  =========================
   VDD     8.34 mV (1.19%)            10.42 mV (1.49%)
   VSS     8.03 mV (1.15%)            10.04 mV (1.43%)
   ======  =========================  =========================

The power was 68.1 mW over the workload run's sustained window, from 1,215
to 3,033 ns, of which the twelve macros count 24.7 mW at the limits' 2 mW
each, so the power and both drops are estimates (``tests/ir/ir_report.py``
on the output of run signoff-17, on route-16's final database). The
specification's limit is 3% per rail at 1.25 times the peak workload's
power.


10. Keep-outs
=============

The abstract obstructs M1 to M8 over the whole die, and M9 everywhere except
over the supply stripes, where it keeps the layer's 0.04 um spacing clear of
them. The parent therefore places no cell over the block and routes nothing
across it. Signals reach the block only at its edge pins, and the supply only
through the bumps on the M9 stripes. The abstract also obstructs the
threshold voltage implant layers over the die.


11. What the parent must time or tie
====================================

The duties of the parent at each port group are listed below.

.. table:: Parent duties (run route-16)

   ===============================  ===================================================
   Ports                            Duty
   ===============================  ===================================================
   Data ports on ``clk``            Time with both models and the parent's own derates
                                    and uncertainty, within the budgets of the
                                    specification, section 6.2
   ``clk``                          Balance the parent's registers on these ports
                                    against the insertion delay of section 3
   ``ring_clk``                     Run at 100 MHz, asynchronous to ``clk``, whenever
                                    ``rst_n`` changes
   ``ring_*`` data                  Time on ``ring_clk`` with 4 ns external delay
   ``rst_n``, ``ring_rst_n``        Glitch-free, in the order of section 4
   ``ring_node_id[5:0]``            Tie to this node's number
   ``scan_en``, ``scan_mode``       Tie low, or drive from the test controller and
                                    hold low in functional operation
   ``scan_in[8:0]``                 Tie, or drive from the test controller
   ``scan_out[8:0]``                Leave open, or take to the test controller
   ``flit_data`` reserved bits      Zero in every beat, as the interface document's
                                    flit layout gives, and may be left unread
   ``VDD``, ``VSS``                 Bumps on the sites of section 9.1
   ===============================  ===================================================
