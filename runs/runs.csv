run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place-0,1808c8a,placed,-238.8,-292254,,0,,,first placement; decision loop through the oldest-line compare
place-1,22d8b83,placed,-170.6,-52917,-12.2,0,,10733,decision loop restructured; post-CTS repair stopped after 50 minutes at -75 ps on clock gate enables
place-2,73d02bf,placed,-15.0,-25.7,-12.1,0,,11217,lookup pipelined and entry clock gates on registered enables
cts-2,73d02bf,cts (failed),-88.7,-35186,-81.3,,,,post-tree repair: clock gate enables of the RwD ingress registers; hold repair stopped at the buffer limit (RSZ-0060) after 11923 buffers
place-3,0e26cb4,placed,-96.3,-5383,,0,,,registered decision results; worst path from the registered DRAM acceptance through the lowest-free-entry choice into the idle deadline enable
cts-3,0e26cb4,cts (stopped),-357.9,-9535,,,,,post-tree setup -552 ps at the lookup bits at the start of repair; stopped as not converging
place-4,a599b73,placed,16.1,0,-12.4,0,,11253,merge flag registered; grid as first built (sparse straps below M8); IR probe 2.3 to 4 times the sized grid's drop
place-5,eb2d18f,placed,9.4,0,,0,,11257,grid brought back to the sizing of the specification
cts-4,a599b73,cts (stopped),-281.0,,-118.1,,,,macro clock pins loaded mid-tree nets; then clock gate enables clocked 230 ps ahead of their registers
function-3,a599b73,function,,,,,,,bench 12 of 12; mutants 30 of 30 and 20 of 20
function-4,3c0c60a,function,,,,,,,bench 12 of 12; one survivor (oldest-line order unchecked)
function-5,a24695a,function,,,,,,,drain order checked; mutants 30 of 30 and 20 of 20
route-1,3c0c60a,final,-44.9,-2150,-16.7,0,0,12605,first routed database and GDS; 0 router violations after 5 passes
signoff-1,4d880ea,signoff,-44.9,,-16.7,0,0,9795,SIGNOFF FAIL: slack electrical clocks ir structure
eco-1,3c0c60a,eco (stopped),7.99,,6.0,,1032835,,repair estimate before routing; incremental detailed route stopped at 1.03 million violations
eco-2,4f67f81,eco (failed),0.23,0,-16.7,,,,434 flavour swaps; 1287 nets lost their wires; most likely in the incremental global route; database not used
partial-1,4f67f81,signoff (structure power ir),,,,,,,structure passes with the flit bits listed; ir 1.03% VDD 1.14% VSS at 57.1 mW
signoff-3,4f67f81,signoff,-44.9,,-16.7,0,0,9795,SIGNOFF FAIL: slack electrical clocks; 25 passed
eco-3,729b219,eco (failed),0.23,0,-16.7,,,,same swaps with the incremental global route left open; 1287 nets still without wires; database not used
signoff-2,4f67f81,signoff (stopped),,,,,,,on the eco-2 database; stopped at 1287 open nets (parasitics and lvs)
eco-4,1030bd9,eco (stopped),,,,,,,wires held aside during repair: 627 swaps 932 hold buffers 17 slew buffers; +5.0 setup SS and +5.0 hold FF before routing; detailed route stopped at 26.5 GB in pass 0 with 0 violations at 20%; database not written
correlation-1,1030bd9,correlation,,,,,,,layer RC fitted to the sign-off SS extraction of route-1; global route estimate reads setup slack 15.3 ps too kind (sd 5.1) against 21.1 (sd 8.1) before; hold at FF 8.2 ps (sd 3.7) against 11.9; margins of 30 ps setup and 18 ps hold proposed
cts-5,3bbbd6c,cts (trials),,,,,,,gate copies per register group; buffers every 15 um; register skew 125 to 94 ps at SS (estimate); port registers -40.5 to +49.6 ps at SS
grt-1,5a867ca,grt (trials),,,,0,,,clock nets on M6 and M7 instead of M4 to M7: DRAM head clock 522-652 ps to 512-565 ps at SS (global route estimate); port register groups span 89 ps instead of 160
scan-1,5a867ca,cts (trials),-150.8,-112894,18.0,,,,scan chains restitched by clock leaf after the tree (placement of clean-1 with hold repair only): 9800 hold buffers against 13825 and 5702 on scan paths against 10699; hold FF +18.0 against -10.3 ps; setup SS before setup repair -150.8 against -150.2; scan wire 37691 against 44046 um; scan shift passes
grt-2,6532883,grt,17.7,0,8.3,0,,,flow of 6532883 (clock on M6-M7; scan restitched by leaf) through global route on the route-2 placement: 76142 cells; 64.8% utilization; no slew violators
route-2,5a867ca,final,-75.0,-284,-10.1,0,0,10772,make signoff from a clean checkout; detailed route 0 violations after 6 passes (22692 in the first) in 96 min; setup and hold from the ECO stage's extraction
eco-5,5a867ca,eco (stopped),7.0,0,5.0,,1898773,,repairs on held wires reached +7.0 setup and +5.0 hold; the router then routed every net's guides over the kept wires and was stopped at 1.9 million violations; no database written
signoff-4,5a867ca,signoff,-95.9,,3.4,0,0,10772,SIGNOFF FAIL: slack (DRAM input and output paths); open: clocks (port skew 95.3 ps at SS; clock slew 79.6 ps at TT on 12 pins) and electrical (23 pins at SS); hold passes; 24 passed
release-check-1,5a867ca,signoff --release,-95.9,,3.4,0,0,10772,SIGNOFF FAIL: 25 passed; slack clocks electrical fail only on items of the pending list
eco-6,3395534,eco (trials),-2.5,-2.5,5.0,,1187581,,trials on route-2: with the extraction in the ECO session the router counted 1187581 violations in its first pass with only 1902 guides; without it 412 and DRT-1231; repair_design stops on routes taken from wires (RSZ-0074); stage of 5ef01ad: 274 nets to route again with guides and 77865 nets without; extraction moved to a session of its own in 3395534 (490 at 30% on route-3)
route-3,3395534,final,2.0,0,-10.8,0,0,10351,make signoff from a clean checkout of f6d8920 with the clock nets over the macros; detailed route 0 violations after 103 min (21534 in the first pass); ECO stage failed at 5ef01ad (1125265 router violations) and was stopped at 3395534 after 80 min in routing (1839 violations in its second pass); figures from the sign-off of the routed database
signoff-5,3395534,signoff,2.0,,-10.8,0,0,10351,SIGNOFF FAIL: 24 passed; setup met; slew met; hold -10.8 ps at FF on 4 rwd_data inputs; open: clocks (port skew 50.2 ps at SS; clock slew 95.4 ps at TT on 12 pins); record against signoff-4's figures (file written again)
grt-3,ba5c524,grt (trial),25.6,0,2.7,0,,,constraints read again before the global route repair: hold at FF -7.6 to +2.7 ps on route-3's placement; every leaf buffer over 3 um moved to its registers: clock pin slew 131.5 to 63.9 ps but port registers spread to -60.7/+69.1 ps at SS (global route estimate)
grt-4,ba5c524,cts (trial),-129.6,,,,,,leaf and branch buffers moved to their loads: DRAM and RwD heads up to 164 ps after the mean on a global route of the tree alone (route-3: 42.3 ps); dropped
grt-5,ba5c524,grt (trial),27.9,0,11.9,0,,,leaf buffers over 15 um moved (10 buffers): worst clock pin slew 131.5 to 68.0 ps at the global route; port registers as in route-3 (DRAM head +50.2 ps); far branch buffers moved too spread them again (dropped)
grt-6,ba5c524,grt (trial),9.9,,10.1,,,,port-register leaves balanced on grt-5's global route: late leaves re-tapped and early ones given a delay buffer in measured rounds: 119 to 1 register over 45.5 ps (-38.2/+48.6 ps); not in the flow yet
route-4,ba5c524,final,12.2,0,3.6,0,0,10316,make signoff from a clean checkout as one command: every stage; ECO stage with nothing to repair (setup +12.19 and hold +3.60 ps over 2 ps margins); views; sign-off and own checks; detailed route 0 violations after 111 min (21758 in the first pass)
signoff-6,ba5c524,signoff,12.2,,3.6,0,0,10316,SIGNOFF FAIL: 26 passed; hold met (+3.6 ps at FF) and clock-pin slew met (52.0 ps at TT); port skew 51.0 ps at SS on 15 of 3050; pending rows for hold and slew left with nothing under them (removed in d6af803); own checks 6 passed and the clock report failed
release-1,d6af803,signoff --release,12.2,,3.6,0,0,10316,SIGNOFF FAIL: 27 passed; fails only on the pending port skew (51.0 ps at SS on 15 of 3050) on route-4's database; views of release 1.0 with their sha256 in runs/release-1.rst
grt-7,a6af40b,grt,27.9,,12.3,0,,,port-register balancing inside the global route stage before its repair on route-4's tree: EST-0104 cleared by a placement estimate; port registers -47.5/+50.2 to -38.2/+26.4 ps at SS (119 to 0 over 45.5); setup and hold as route-4 at the global route; stage 30 min (18)
grt-8,a6af40b,grt (trial),9.8,,2.0,0,,,far registers moved off their leaf after the tree (7 moved and 8 buffers added): worst clock pin slew 68.0 to 65.5 ps at the global route estimate; setup and hold at FF 18 and 10 ps worse; not taken into the flow; a sink cluster diameter of 25 um turned off clustering by load and was stopped
grt-9,f5c0109,grt (trial),-6.0,,10.7,0,,,leaves with register groups over 12 um apart split on route-4's tree (54 BUFx12 copies for 80 registers): register clock pin slew under 53.0 ps at the global route estimate (68.0) but setup -6.0 ps after the stage's repair (+27.9) and 649 hold buffers (306); not taken into the flow
grt-10,02ca5dc,grt,23.8,,13.3,0,,,slow leaves centred on their registers before the port balancing on route-5's tree: one leaf (combine entry 20) moved 15.3 um; its worst FF clock pin slew 68.0 to 31.1 ps at the global route estimate; port registers and hold as route-5; setup SS +23.8 (+27.95); taken into the flow
route-5,02ca5dc,routed,17.5,0,2.0,0,0,10313,make signoff from a clean checkout with the port balancing in the global route stage: every stage and the ECO stage (no repair needed); detailed routing 173 min (14623 violations after the first pass); 608788 um
signoff-7,02ca5dc,signoff,17.5,,2.0,0,0,10313,SIGNOFF PASS: 28 passed with an empty pending list; port registers 38.8 ps at SS (0 of 3050 over 45.5); clock-pin slew 52.9 ps at TT; IR 1.26%; own checks: clock report misses the FF clock-pin slew (50.1 ps against 45) on combine entry 20's leaf
release-2,02ca5dc,signoff --release,17.5,,2.0,0,0,10313,SIGNOFF PASS: 28 passed on route-5's database; views of release 1.1 with their sha256 in runs/release-2.rst
eco-7,02ca5dc,eco (trial),17.5,0,9.0,,0,,route-5 database with a 6 ps ECO hold margin set for the trial: hold repaired by one flavour swap (stage_be_q[31] SDFHx1 L to R) with every wire kept: hold FF +2.02 to +9.03 ps at extraction; a buffer repair with nothing to do had destroyed the 5 nets of the swapped cell (caught by the stage check); fixed in the stage
route-6,beaef6a,routed,7.3,0,6.8,0,0,,make signoff from a clean checkout with the leaf step (started at dfd4d62; ECO stage on from beaef6a): detailed routing 197 min with nothing beside it (21725 violations after the first pass; the last 17 at clock gate outputs cleared in the stubborn-tile pass); ECO stage no repair (setup SS +7.33 and hold FF +6.83 at its extraction); own clock report passes at SS TT and FF by hand (clock pin slew 50.1/35.8/28.6 ps); sign-off step not reached in the session; sign-off later in a second make signoff (run signoff-8)
signoff-8,5de67cd,signoff,7.3,,6.8,0,0,10312,SIGNOFF PASS: 28 passed on route-6's database in a second make signoff in the same build after a session stop (stages kept by their input hashes); logs lost with the machine; own checks after it and its release run not finished
route-7,5de67cd,final,7.3,0,6.8,0,0,10312,make signoff from a clean checkout as one command on a new machine: every stage repeats route-6 line for line (21725 violations after the first routing pass; 609157 um); ECO stage no repair; sign-off and own checks pass; make exit 0 after 188 min (detailed routing 96 min)
signoff-9,5de67cd,signoff,7.3,,6.8,0,0,10312,SIGNOFF PASS: 28 passed with an empty pending list inside route-7's make signoff; own checks 7 passed 0 failed (clock report passes at SS TT FF; IR 1.57% at 1.25 times); figures as signoff-8
release-3,5de67cd,signoff --release,7.3,,6.8,0,0,10312,SIGNOFF PASS: 28 passed on route-7's database; views of release 1.2 with their sha256 in runs/release-3.rst
drt-1,5de67cd,drt (diagnostic),,,,,,,"route-7 global route database routed to the end of the second pass: 21725 violations after pass 1 (3388 after pass 2, read by location and net class); macro 3 um ring 2.8% of violations in 13.8% of die (not a cause); west band 9.3% in 7.7%; scan enable buffer tree nets 19.1% of violations with 5.0% of pins; supply rails 19.5%; no hot tile; no fix made"
drt-2,8dbd8ab,drt (diagnostic),,,,,,,"first pass only on the global route database (21725 violations, as route-7); a third of M3/V3/M4 violations lie next to the grid via stacks M2-M5 (35.7% against 4.3% of random row points), SE pin strip twice its share; trial with single on-track cuts in the stacks: 22235 violations (no gain; worst drop unchanged in a straps-fed probe); not taken into the flow"
drt-3,8dbd8ab,route (trial),-4.6,,8.0,0,0,,"global route with M2 0.65 and M3 0.55 (flow 0.50 and 0.40) from the drt-2 build tree stage: 29% of M2 and 19% of M3 demand moved up, 3% more wire, no overflow; detailed route 19450 violations after the first pass (flow 21725), router 78.6 min (route-7 91.4), step 82.5 min (96); routed setup SS -4.6 ps and hold FF +8.0 ps by clock_groups on its extraction (route-7 +7.3/+6.8 by the ECO stage); not taken into the flow"
eco-8,f7a5e4e,eco (trial),5.2,0,8.1,,979,,"ECO stage of the head on the drt-3 trial routed database: setup SS -4.58 to +5.22 ps by 2 flavour swaps, hold FF +8.05; the 3 swapped nets lost their wires and the die-wide detailed route reported 979 then 900 violations (893 M1/M2 metal spacing not mended), then DRT-1231 on an untouched pin; stopped after 57 min as not converging; no sign-off"
eco-9,b678e4c,eco (trial),3.9,0,8.1,,0,,"ECO stage on the drt-3 trial routed database: repair_timing -sequence vt_swap destroyed the wires of its swapped cells' 3 nets on its way out (the incremental global route's update); the stage now swaps flavours itself with replace_cell, best gain per step: setup SS -4.58 to +3.93 ps by 2 swaps, hold FF +8.05 unchanged, 0 nets without wires, no detailed route; router on the routed database with every guide kept: same 328 M1 and 565 M2 metal spacing violations as eco-8 (guides not their cause)"
route-8,f1376a4,make signoff (clean checkout),3.9,0,8.1,0,0,10346,"one make signoff from a clean checkout of f1376a4 (global route M2 0.65 and M3 0.55; ECO setup swaps by replace_cell), 179 min: DR 19450 first pass, 88 min step, 623425 um; ECO -4.58 to +3.93 ps SS by 2 swaps, nothing rerouted; sign-off signoff-10 failed only record (wire +2.4% over route-4's recorded figure); own checks 7 of 7"
signoff-10,f1376a4,signoff,3.9,0,8.1,0,0,10346,"inside route-8: 27 passed, record failed (wire_length_um 6.2343e+05 against 6.0909e+05, 2% allowed)"
signoff-11,f1376a4,signoff --record,3.9,0,8.1,0,0,10346,"runs/signoff.csv renewed from route-8's database (wire, cell area, power, setup and hold figures); SIGNOFF PASS with record N/A"
signoff-12,3bedae5,signoff,3.9,0,8.1,0,0,10346,"route-8's database on the renewed record: SIGNOFF PASS, 28 passed (record 20 of 20)"
eco-10,e52cea4,eco (trial),-4.4,-4.4,11.0,,0,,"router first-pass report on drt-3's routed database: 892 of the 893 M1/M2 spacing violations touch one of 350 clock tree nets (tapered pieces held to the tree's non-default rule); with the rule taken off the nets that keep their wires: 3 nets routed clean (85, 6, 0); stage trial with 3 forced hold buffers: 76 nets routed clean in 18.5 min, but setup SS +3.93 before the route and -4.43 ps after it (swapped nets routed again); open"
route-9,17831f4,make signoff (clean checkout),3.9,0,8.1,0,0,10346,"one make signoff from a clean checkout of 17831f4, 178 min, make exit 0: SIGNOFF PASS (signoff-13) and own checks 7 of 7; DR 19450 first pass, 6_final.def byte-identical to route-8's; ECO -4.58 to +3.93 ps SS by 2 swaps, nothing rerouted"
signoff-13,17831f4,signoff,3.9,0,8.1,0,0,10346,"inside route-9: SIGNOFF PASS wcb: 28 passed on the renewed record; figures equal signoff-12's"
eco-11,fd68819,eco (trial),3.9,0,10.9,,0,,"ECO stage on drt-3's routed database with 3 forced hold buffers (hold margin 9 ps): every wire held aside (detached) while a stock repair or the incremental route's end runs; 6 nets routed again for 76 (eco-10), 2 router passes (1, 0), 15.2 min; setup SS +3.93 before and +3.91 ps after the route (eco-10 -4.43); flavour swaps repeated after the route on its extraction (forced trial: +3.93 to +10.88 by 8 swaps); LVS alone passes on the trial's GDS"
route-10,fd68819,make signoff (from the ECO stage),3.9,0,8.1,0,0,10346,"make signoff at fd68819 in route-9's checkout, stages before the ECO stage kept (inputs unchanged), 47 min, make exit 0: ECO 2 flavour swaps, nothing rerouted; 6_final.def identical to route-9's; SIGNOFF PASS (signoff-14), own checks 7 of 7"
signoff-14,fd68819,signoff,3.9,0,8.1,0,0,10346,"inside route-10: SIGNOFF PASS wcb: 28 passed; every report.json figure equals signoff-13's but the RTL simulation's time"
route-11,853f6af,make signoff (clean checkout; unfinished),,,,0,0,,"one make signoff from a clean checkout of 853f6af on a new machine about 2.5 times slower per stage: 5+29+25.5+40.5 min to global route, detailed route 212 min (router 12616 s, peak 26.2 GB) with route-9's counts at every pass (19450/2613/1740/64/8/8/0); final step running at the last commit, sign-off and own checks not reached"
route-12,5f142d3,make signoff (clean checkout; stopped),-7.8,-223,,,,,"first layout of the mended RTL (438b462): placed WNS -7.8 ps; stopped in the clock tree stage because the drain was changed again (2061aca) after the design review found runs of closed numbers costing drains"
route-13,2061aca,make signoff (clean checkout),20.1,0,2.3,0,0,10550,"one make signoff from a clean checkout of 2061aca (mended RTL), 177 min, exit 2: SIGNOFF FAIL on goals (die area 22061 um2 against 21572; the outline follows the synthesized area, 55573 cells) and record (figures moved with the RTL); own checks 6 of 7 (views outline); DR 20900/2684/1757/26/6/6/0; ECO 1 hold flavour swap"
function-6,2061aca,bench,,,,,,,"tests of four RTL faults fail on 12d39d6 (partial writes 556 per 1000 cycles, lookup behind a waiting snoop, epoch cleared by a ring reset in the hold, ring responses from cleared flops) and pass on 2061aca; closed-number runs 970 per 1000 on 438b462; bench build 1715 s cut to 96 s"
signoff-15,74db08f,signoff (--record),20.1,0,2.3,0,0,10550,"sign-off command on route-13's database in its checkout at 74db08f (bench with the review's tests, documents, pending list; feed points of 1d17e4d) with the figure record renewed: SIGNOFF OPEN wcb: 26 passed; open: goals (die area 22061 um2, pending); mutants 29 of 30 (survivor u_combine.oldest_moved_q stuck at 0), coverage 99.6/98.7%"
ci-15,1d17e4d,ci,,,,,,,"bash .ci/run in a fresh clone with an empty HOME: ci: 9 passed, 1 failed (views-check-fails: the good abstract of the placed database fails the outline item, from the die area miss)"
entries-1,89dd2e2,synthesis,,,,,,7710,"make synth of 12d39d6 and 89dd2e2 at 40, 38 and 36 combine entries side by side: 7806, 8068, 7904 and 7710 um2 (53492, 55573, 54359, 53220 cells); the mended drain and lookup logic adds 263 um2 at 40 entries; 36 entries is the largest even value whose outline at 56% fits the 21572 um2 die (commit 67fd5d2)"
route-14,67fd5d2,stopped in global placement,,,,,,7710,"make signoff from a clean checkout of 67fd5d2 (36 combine entries): outline 128.628 x 166.050 um at 56% (synthesized cells 7709.7 um2, 53220 cells); stopped after 10 minutes when the design review of 36 entries showed the write-port stall behind an aged partial line (fixed in bc98323)"
function-7,6dd2769,bench,,,,,,,"bench at 36 entries: whole-line streams with one partial line in 127 to 130 take 960 to 972 writes per 1000 cycles on 67fd5d2 and 1000 on bc98323 (aged line first); HIGH_WATER reset 28, STATUS up to 36, merge into a full buffer, entry reuse and the idle bound tested; coverage 99.6/98.7%, mutants 30 of 30, control 20 of 20"
route-15,bc98323,make signoff (clean checkout),0.6,0,4.8,0,0,10263,"one make signoff from a clean checkout of bc98323 (36 entries, aged line first), 177 min, exit 2: SIGNOFF FAIL on clocks (port skew 50.3 ps at SS against 45.45, 11 DRAM output registers on one leaf), goals (stale pending row) and record; own checks 5 of 7 (clock report port registers 52.7 ps SS and 43.5 ps TT against 40; view outline of the plan); die 128.736 x 166.050 um (21377 um2); GRT WNS -17.6 ps, no overflow; DR 19247/2409/1613/47/8/8/0; ECO of bc98323 changed nothing; make eco at 1fafb6f then swapped 4 clock buffers"
signoff-16,1fafb6f,signoff (--record),0.5,0,5.0,0,0,10263,"sign-off command on route-15's database after the port-leaf ECO (1fafb6f, feed points of 2de9f69): SIGNOFF PASS wcb: 27 passed; port registers -39.8 to +39.6 ps at SS; own checks 7 of 7; figure record renewed (committed in 2973489)"
ci-16,2de9f69,ci,,,,,,,"bash .ci/run in a fresh clone with an empty HOME, 20 min: ci: 10 passed, 0 failed"
ci-17,72bdb15,ci,,,,,,,"bash .ci/run in a fresh clone with an empty HOME, 24 min beside route-16's placement: ci: 10 passed, 0 failed"
route-16,ea73f82,make signoff (clean checkout),0.5,0,5.0,0,0,10263,"one make signoff from a clean checkout of ea73f82, 207 min, exit 0: SIGNOFF PASS wcb: 28 passed (run signoff-17, record compared within its bands), own checks 7 of 7; same databases as route-15 through the clock tree (SHA-1) and the same global route metrics, router passes (19247/2409/1613/47/8/8/0) and ECO (4 port-leaf clock buffer swaps); detailed route 89 min against 72"
signoff-17,ea73f82,signoff,0.5,0,5.0,0,0,10263,"sign-off command inside route-16's make signoff: SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; every figure equal to signoff-16's (record in runs/route-16.rst)"
release-4,ea73f82,signoff --release,0.5,,5.0,0,0,10263,"make release in route-16's clone after make signoff, 22 min: SIGNOFF PASS wcb: 28 passed; views of release 1.3 and the IR report with their sha256 in runs/release-4.rst"
ci-18,17dd22c,ci,,,,,,,"bash .ci/run in a fresh clone of the documents-final commit with an empty HOME, 22 min: ci: 10 passed, 0 failed"
