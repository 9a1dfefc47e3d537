# Sliven-WCB

Sliven-WCB is the back-invalidate-aware write combiner of a CXL 3 memory
expander port. It merges M2S RwD writes into 64-byte lines in a combine
buffer, drains them to the DRAM controller, returns NDR completions in
256-byte flits, and holds the device's back-invalidate snoops in a 24-entry
tracker until the host's BIRsp returns, ordering each snoop against the writes
to its line. A lookup port lets the DRAM controller wait for buffered writes
and open snoops of a line before any other access to it. The block is flat in
ASAP7 at 1.1 GHz, with 55,600 cells after synthesis and twelve register-file
macros.

![Routed layout](doc/routed.png)

The picture shows the routed design of run `route-13` (commit 2061aca,
after the ECO stage, which swapped one cell's threshold voltage and
rerouted nothing): the nine line-store macros in three columns east of
centre, the completion and snoop queue macros in the west band and the
tracker payload macro in the north band, drawn with the M5 to M7 straps
and signal wires.

## Status

**Signed off: `SIGNOFF PASS wcb: 27 passed`** (run `signoff-16`, `signoff run signoff/wcb.toml --record` on the database of run `route-15`, RTL of commit bc98323, 36 combine entries, ECO stage of commit 1fafb6f). Die 128.736 x 166.050 um (21,377 um2, goal 21,572), setup +0.5 ps at SS, hold +5.0 ps at FF, power 68.1 mW, 53,361 cells after synthesis. CI (`bash .ci/run`, fresh clone of 2de9f69, empty HOME): `ci: 10 passed, 0 failed`. The project's own checks on this database were started after the sign-off and their result is not recorded here; the README's tables below still quote route-13 and are to be renewed. Release 1.2 predates the mends; no release of this design has been made.

## Release 1.2

Release 1.2 is the set of hand-off views that run `route-7` built (commit
5de67cd, one `make signoff` from a clean checkout), with the integration
notes (`doc/integration.rst`) and the IR report from the same run. It
replaces release 1.1 (run `route-5`, on which the project's own clock
report missed the clock-pin slew at FF). The sign-off command and all the
project's own checks pass on it. The release record is
`runs/release-3.rst`. Release 1.2 is of the RTL before the four mends of
commits 438b462 and 2061aca, so it carries those faults; no release of the
mended RTL has been made, since its layout misses the die area goal.

| View | File | SHA-256 |
|---|---|---|
| Layout | `wcb.gds` | `f274625af6f1182b926405672cc8dd7fcfef81cca3578966b76cb6848fa9243d` |
| Abstract | `wcb.lef` | `78f0c108f8df7d0e52bf20962faad2f561d5a87bba9658ef2115063779eb2694` |
| Netlist | `wcb.v` | `ac136fc5db852a5a893502aa4a67ca23827f528a5220b9bea7f7e15843a649c1` |
| Parasitics | `wcb.spef` | `0042b5e0d1aaa986d4fb754978632ac3b48b6f6ac2e04871d0cbaa8d3d835d24` |
| Constraints, functional | `wcb_func.sdc` | `7e19bf048d58cc7f48f0c0fe02ec8c2bdf857f07b63e4bc73c3ad44c25313e1f` |
| Constraints, shift | `wcb_shift.sdc` | `2657934f1e2d88ca3cb6072c677ec548060332458bec1f451bcd0f3df3a0b0e8` |
| Timing model, SS | `wcb_slow.lib` | `72dc8364af6d948994ab2874500e0e9b6350a9df2a805a82cc86f019da5a8ea0` |
| Timing model, FF | `wcb_fast.lib` | `3f2343fdccca0abf49ec9340dbe7261f14bb3929dd870022abcc3862e7af9183` |

`signoff run signoff/wcb.toml --release` on route-7's database, with the
empty pending list of commit 5de67cd (run `release-3`), gives `SIGNOFF PASS
wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults`. The GDS and SPEF carry their time of writing, so a rebuild gives
other checksums for those two; the other six views of route-6 and route-7,
built on two machines, are byte for byte the same.

## RTL freeze

The RTL is frozen at commit 3c0c60a, the RTL of run `route-1`. Later RTL
changes need a reason from a report, a review or a failing test. The
floorplan of the frozen RTL gave the outline below, for the limits. The
mends of commits 438b462 and 2061aca answer four faults shown by failing
tests (run `function-6`) and grew the synthesized netlist to 55,573 cells,
so the outline sized from it (run `route-13`) is 130.734 x 168.750 um.

| Item | Value |
|---|---|
| Core | 124.956 x 162.540 um (20,310 um2) |
| Die | 129.276 x 166.860 um (21,571 um2) |
| Aspect (height to width) | 1.30 |
| Starting utilization | 55.9% (scan netlist cells 8,681 um2 and macros 2,677 um2) |
| Synthesized cells | 53,492, with 10,917 flops and 12 macros |

## Hand-off views

`make views` writes the views below into `build/wcb/views` from the final
database, and `make views-check` reads them back. Release 1.2 is the set
that run `route-7` built; its checksums are in the release section. No
view is committed.

| View | File |
|---|---|
| Layout | `wcb.gds` |
| Abstract | `wcb.lef` |
| Netlist | `wcb.v` |
| Parasitics | `wcb.spef` |
| Constraints, one file a mode | `wcb_func.sdc`, `wcb_shift.sdc` |
| Timing models, one session per corner | `wcb_slow.lib`, `wcb_fast.lib` |
| IR report at 1.25 times the workload's power | `python3 tests/ir/ir_report.py build/signoff/wcb` |

## Using the repository

The project needs these installed tools: the `signoff` command (the sign-off
of record, configured in `signoff/wcb.toml` with the specification's limits in
`signoff/wcb.limits.toml`), OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and, for
the protocol models, rumur.

The test command is `bash .ci/run`, which installs the Debian packages it
calls and runs `make ci`: the function checks of `signoff` (lock, design,
bench, coverage, mutants), the flow through global placement, `signoff run
--early` on the placed database, the floorplan and scan check and the SLVT
share check with their failing cases, the four-state reset check, the
failing cases of the IR report and of the view checks. It prints
`ci: N passed, M failed`.

The main make targets are listed below.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | one stage of the flow in `build/wcb`, redone when the content of its inputs changes; `eco` repairs setup and hold on the routed database, first by faster (setup) and slower (hold) flavours of the cells on the missing paths, which keeps every wire; only for a miss left over does it size cells or add hold buffers, routes again only the nets that these change, and repeats the swaps on the routed extraction (runs `eco-9` to `eco-11`); it stops on a net without wires, an open net, a router violation, an unplaced cell or a net that gains a wire while its own is held aside (the first and the last seen to fail in run `eco-11`); in runs `route-8` and `route-9` it closed setup by two swaps, and in run `route-13` it met the hold margin by one |
| `make views` | GDS, LEF abstract, netlist, SPEF, constraints per mode and a timing model per corner in `build/wcb/views` |
| `make views-check` | the views read back against the outline, the pin plan, the netlist and the block's own port timing |
| `make clock-report` | clock insertion, skew, port-register spread, clock slew and macro clock lead at SS, TT and FF, against the specification's tree targets |
| `make sources`, `macro-libs` | the IR check's bump feed points, and the macros' Liberty without power tables |
| `make image`, `image-final` | pictures of the placed and the routed design |
| `make bench` | the twelve bench runs through `signoff` |
| `make model` | both protocol models with rumur (outside CI) |
| `make signoff` | every stage to GDS, the ECO stage, the views, the whole sign-off and the project's own checks |
| `make ci` | what CI runs |

`make signoff` ran from a clean checkout of commit 2061aca, with 8
threads (run `route-13`, on an AMD EPYC machine of 15 cores), and took 4
minutes to the floorplan, 10.5 to place, 12 for the clock tree, 22 for
global routing and its repair, 78 for detailed routing, 16 for the final
step and the ECO stage, and 35 for the views, the sign-off and the
project's own checks, 177 minutes in all, with a peak of 26.3 GB in
detailed routing. Route-9's run of commit 17831f4 took 178 minutes on a
machine of the same speed. On the slower machine of run `route-11` (Intel
Xeon at 2.00 GHz) each stage took 2 to 2.9 times as long, so a clean run
there takes about seven hours.

## The project's own checks

The checks that the sign-off command does not make are short scripts of the
project's own, listed below with their result on the final database of run
`route-13`, run by `make signoff` after its sign-off: 6 passed, 1 failed
(the view check's outline, which stands in `signoff/pending`).
Each was seen to fail on a bad input, as the last column says.

| Check | Script | Result | Seen to fail on |
|---|---|---|---|
| Floorplan and scan targets (utilization, outline, macros, keep-outs, pins, chains, layers) | `flow/check_floorplan.tcl` | passes | a pin moved to the wrong edge (`tests/cases/pin_wrong_edge`, in CI) |
| SLVT share at most 35% of cells | `flow/check_vt_share.tcl` | 13.7% of 72,241 cells | a copy with every RVT cell swapped to SLVT (`tests/cases/slvt_heavy`, in CI) |
| No control output unknown after reset (Icarus, four-state) | `tests/xprop/run.sh` | passes | the same run with the reset never asserted (`+skip_reset`) |
| Scan shift through every chain | `tests/scan/run_scan_shift.sh` | 9 of 9 chains on the routed netlist | a placed netlist with one chain cut, in a temporary copy |
| Static drop per rail at 1.25 times the workload's power, SRAM share marked as an estimate | `tests/ir/ir_report.py` | 1.45% VDD, 1.51% VSS at 1.25 times the sustained window's power (69.00 mW, run route-13) | hand-written cases with a rail over the limit, a missing rail, a short line, a missing figure, a whole-run average, another run's activity, other feed points and no macro power (`tests/ir/run_fails.sh`, in CI) |
| Clock tree targets at SS, TT and FF: port-register spread, macro clock lead, clock-pin slew | `flow/clock_report.tcl` (`make clock-report`) | passes at all three corners: clock-pin slew 50.1, 36.0 and 28.7 ps against 80, 55 and 45 (line-store macro clock pins); the port registers lie within -32.6 to +30.6 ps (SS), -26.7 to +26.4 ps (TT) and -23.6 to +24.0 ps (FF) of the mean against 40, and the macro clock lead is within its windows | the routed database of run route-1, which missed all three (run cts-5) |
| Views read back: outline, pins by edge and layer, model ports and arcs against the netlist, constraints per mode | `tests/views/run.sh` (`make views-check`) | fails, 4 of 6: the abstract's outline and the GDS's extent and boundary are over the die goal; models at SS and FF and the constraints of both modes pass | twelve bad views, such as a shrunk outline, a moved pin and a shifted arc (`tests/views/cases/run.sh`, in CI) |

Two generators serve the sign-off configuration. `flow/bump_sources.tcl`
writes the IR check's feed points (`signoff/wcb.sources.toml`, committed,
regenerated by `make sources`) and fails when a net has no M9 stripe under a
pad. `flow/macro_liberty.py` writes the run-time copies of the register-file
Liberty without the kit's placeholder power tables (`make macro-libs`), since
the limits give each macro 2 mW, and fails on a file with no power groups.

`flow/clock_groups.tcl` and `flow/clock_groups.py` are diagnostics outside
the stages: they read any database from the tree stage on, print setup,
hold and clock-pin slew, and list the clock arrival of the port register
groups against the mean, as the run records `grt-3` to `grt-5` quote them.
`flow/trial_port_retap.tcl` is the trial of run `grt-6` and is not part of
the flow. `flow/drt_first_passes.tcl` routes the global route database in
detail to the end of the second pass and writes the router's report after
it; `flow/drc_bins.py` counts a router report by type, layer and 10 um
tile and against the macro ring and the pin bands, and
`flow/drc_net_classes.py` counts it by the class of the nets it names
(run `drt-1`); with `DR_END_ITER=0` the first script stops after the
first pass and its end report is that pass's (run `drt-2`).
`flow/drc_near.py` counts a report's violations next to the scan flops'
SE pin strips, each level of grid via and the row rails, against random
points in the rows, and `flow/scan_enable_share.py` gives the scan
enable tree's share of wire and pins on a placed database. Each exits 1
on an input that it cannot read. `flow/trial_grid_regen.tcl` builds the grid again on a database
with extra options on the rail-to-strap vias, and `flow/trial_grid_ir.tcl`
compares the drop of two such grids; both are the trials of run `drt-2`
and are not part of the flow.

The design is flat, so the flat timing of the sign-off command is the
sign-off timing, and no separate hierarchy timing script is needed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `wcb` |
| `models/` | behavioural models of the register-file macros and the clock gate cell |
| `tb/` | self-checking bench and transaction-level reference model |
| `model/` | Murphi protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) and scan ports |
| `flow/` | OpenROAD-flow-scripts settings and the project's own Tcl hooks |
| `signoff/` | sign-off configuration, limits and pending list |
| `tests/` | the project's own checks and their failing cases |
| `doc/` | specification, interface, design review |
| `runs/` | the runs table and a record of each run that decided something |
