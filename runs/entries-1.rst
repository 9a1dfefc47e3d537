=====================================================================
Run entries-1: synthesized area against the number of combine entries
=====================================================================

Run route-13 laid out the mended RTL of commit 2061aca at 40 combine
entries. Its outline, sized at 56% starting utilization from the synthesized
area, gave a die of 130.734 x 168.750 um (22,061 um2) against the die budget
of 21,572 um2. Four syntheses (``make synth``) of the same flow were run side
by side to find the cause and the size that fits:

==========================  ===========  ==============  ===================
RTL                         Cells        Cell area       Outline at 56%
==========================  ===========  ==============  ===================
12d39d6, 40 entries         53,492       7,805.7 um2     21,571 um2 (frozen)
89dd2e2, 40 entries         55,573       8,068.4 um2     22,061 um2 (route-13)
89dd2e2, 38 entries         54,359       7,904.2 um2     over the budget
89dd2e2, 36 entries         53,220       7,709.7 um2     within the budget
==========================  ===========  ==============  ===================

By unit, the mended RTL at 40 entries adds 137 um2 in ``u_combine`` (the
compares of the two numbers after the oldest pointer and the open-line
candidates), 91 um2 in ``u_drain`` (their registers and the choice), 23 um2
in ``u_tracker`` and 11 um2 in ``u_snoop_ingress`` (lookup bits). One combine
entry costs about 590 cells and 90 um2. At 38 entries the area is still
98 um2 over the frozen design's, so the outline at 56% would exceed the
budget by about 0.7%.

``COMBINE_ENTRIES`` was set to 36 (commit 67fd5d2), the largest even value
whose outline at 56% fits the die. Keeping 40 entries in the frozen die would
start at about 57.9% utilization (9,079 um2 of cells with the port buffers
left out, in run route-13), outside the floorplan target of 56% within a
point. Smaller candidate logic at 40 entries was not tried, since it would
change the drain that the design review of the mended mechanisms covered.
