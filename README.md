# Sliven-WCB

Sliven-WCB is the back-invalidate-aware write combiner of a CXL 3 memory
expander port. It merges M2S RwD writes into 64-byte lines in a combine
buffer, drains them to the DRAM controller, returns NDR completions in
256-byte flits, and holds the device's back-invalidate snoops in a 24-entry
tracker until the host's BIRsp returns, ordering each snoop against the writes
to its line. A lookup port lets the DRAM controller wait for buffered writes
and open snoops of a line before any other access to it. The block is flat in
ASAP7 at 1.1 GHz, with 53,500 cells after synthesis and twelve register-file
macros.

![Routed layout](doc/routed.png)

The picture shows the routed design of runs `route-8` and `route-9`
(commits f1376a4 and 17831f4, whose routed DEF is the same file; after
the ECO stage, which swapped two cells' threshold voltage and rerouted
nothing): the nine line-store macros in three columns east of centre, the
completion and snoop queue macros in the west band and the
tracker payload macro in the north band, drawn with the M5 to M7 straps
and signal wires.

## Status

**Signed off by run `route-9`: one `make signoff` from a clean checkout
of commit 17831f4 gives SIGNOFF PASS and passes the project's own
checks.** The head changes only the ECO stage's path for added cells
after it (commit fd68819, run `eco-11`), and `make signoff` at fd68819,
restarted from the ECO stage in route-9's checkout (run `route-10`),
rebuilt the same database and gave SIGNOFF PASS again, with the own
checks passing.

- Run `route-9` is one `make signoff` from a clean checkout of commit
  17831f4 (empty `build/`, 8 threads, started once as one command), which
  exited with status 0 after 178 minutes with:

```
SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
own checks: 7 passed, 0 failed
```

  `lock` has nothing to compare in a clone outside the project's working
  folder; `signoff lock` in the working folder passes.
- It repeats run `route-8` (commit f1376a4) exactly: the routed
  database's DEF is the same file, so every figure below equals route-8's,
  and the layout picture `doc/routed.png`, drawn from route-8's DEF, is
  this database. The ECO stage closed the routed setup miss (-4.58 to
  +3.93 ps at SS) by two flavour swaps without routing.
- Commit fd68819 changed the ECO stage: every wire is held off its net
  while a stock repair or the incremental global route's end runs, so
  that only the nets that a repair changed are routed again, and the
  flavour swaps are repeated on the routed database's own extraction
  after the stage's route. On drt-3's routed database with three hold
  buffers forced in (run `eco-11`) the stage routed 6 nets in place of 76,
  with 0 router violations, complete parasitics and setup at SS +3.91 ps
  after the route (against -4.43 ps in run `eco-10`), and the sign-off
  command's LVS, routing and DRC checks passed on that trial's layout. The
  flow's own runs take the path without routing, which the change leaves
  as it was.

The pending list (`signoff/pending`) is empty. Both modes are timed at SS,
TT and FF, the die meets the outline goal and the grid is as sized. The
figures below come from runs `route-9` and `signoff-13` (commit
17831f4); route-8 and signoff-12 gave the same.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Write throughput (workload) | at least 1000 per 1000 cycles | 1000 | signoff-13 | met |
| Flit throughput (workload) | at least 250 per 1000 cycles | 250 | signoff-13 | met |
| Completion latency without contention | at most 14 cycles | 8 | signoff-13 | met |
| Bench runs, RTL and netlists | every run passes | 16 of 16 bench items; gate simulation 24 of 24 items | signoff-13 | met |
| Line and branch coverage | at least 90% | 99.4% lines, 98.6% branches | signoff-13 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-13 | met |
| Die area (outline goal) | at most 21,572 um2 | 21,571 um2 (129.276 x 166.860 um) | signoff-13 | met |
| Starting utilization | 56% | 56.6% at global placement (floorplan check) | route-9 | met |
| Setup, routed, both modes, SS, TT and FF | no negative slack | +3.9 ps at SS (TT +128.4, FF +171.5), after two ECO flavour swaps | signoff-13 | met |
| Hold, routed, both modes, SS, TT and FF | no negative slack | +8.1 ps at FF, +24.2 ps at SS, +16.0 ps at TT | signoff-13 | met |
| Slew, capacitance, fanout | within Liberty's limits | no pin over (worst slew 280.3 ps at SS against 320) | signoff-13 | met |
| Clock-pin slew | at most 60 ps at TT | 23.6 ps at the registers | signoff-13 | met |
| Port registers from their mean | at most 45.5 ps (5% of the period) | 35.4 ps at SS (0 of 3,050 over), 27.4 ps at TT, 23.4 ps at FF | signoff-13 | met |
| Clock tree targets of the specification (own clock report) | port registers within 40 ps; clock-pin slew 80, 55 and 45 ps at SS, TT and FF | port registers within -37.8 to +29.6 ps (SS); clock-pin slew 49.9, 35.8 and 28.5 ps (a macro clock pin) | route-9 | met |
| Static IR drop at the workload's peak power | at most 2.4% per rail (3% at 1.25 times) | 1.25% at 69.23 mW (1.57% at 1.25 times) | signoff-13 | met |
| Crossings, equivalence, RTL match | clean | clean | signoff-13 | met |
| Routing, DRC and LVS | clean | clean (DRC on the windows that the command draws) | signoff-13 | met |
| Scan shift through all nine chains | every chain | 9 of 9 on the routed netlist | route-9 | met |

Power and drop are taken over the workload run's sustained window (1,215
to 3,033 ns), which is the peak that the limits mean. The SRAM models carry
no power of their own, so the macros' power is the limits' 2 mW each, and
every power and IR figure here is an estimate.

What is open, or met with little room:

- The head's own one-command run from a clean checkout has not been
  completed: route-9 is of 17831f4, and the head's ECO change was run from
  the ECO stage on route-9's routed database (run `route-10`), not from
  nothing. The stages before the ECO stage are the same files at both
  commits. Run `route-11`, a `make signoff` from a clean checkout of
  853f6af on a new, slower machine, repeated route-9's router counts at
  every pass and had reached the final step after 5 h 12 min when the
  files were last committed; its sign-off and own checks did not run.
- Setup at SS is met by 3.9 ps, 1.9 ps above the ECO stage's margin, on
  the drain's address index fanout into the head word registers
  (`u_drain/address_index[1]` to `u_drain/head_word_q[586]`), after the
  ECO stage made two of its cells faster; before the stage it missed by
  4.58 ps (route-9's extraction). Hold at FF is met by 8.1 ps on the
  input `rwd_data[229]` into the RwD skid.
- The ECO stage's path for added or resized cells has run only in
  trials with a forced hold margin (runs `eco-10` and `eco-11`), never
  inside a `make signoff`, whose runs close by flavour swaps alone. In
  run `eco-11` it routed the 6 changed nets clean (2 router passes, 15
  minutes), kept setup (+3.93 ps before the route, +3.91 ps after), and
  the sign-off command's LVS, routing and DRC checks passed on its
  layout (DRC on the command's drawn windows; the other sign-off checks
  were not run on it). The swaps that the stage repeats after its route
  ran in a forced trial only (+3.93 to +10.88 ps by 8 swaps). The branch that
  destroys the held wire of a net that a repair removed has not run. With
  the clock tree's non-default rule taken off while the stage routes, the
  nets that it routes keep only the default spacing from the tree's wires.
- Run time. On this machine a full `make signoff` takes 178 minutes
  (route-9; route-8 179), of which detailed routing takes 82 to 88; the
  router's first pass leaves 19,450 violations spread over the
  standard-cell areas. Runs `drt-1` and `drt-2` found no single cause:
  the scan enable's pins draw twice their share, a third of the first
  pass's violations on M3 and M4 lie next to the grid's via stacks from
  the M2 rails to the M5 straps (single on-track cuts there gave no gain,
  and a sparser grid would break the drop limit). Run `drt-3`'s layer
  change, taken into the flow at f1376a4, cut the router's first pass
  from 21,725 to 19,450 violations and the full run from 188 to 179
  minutes. On a machine about twice as slow per thread (route-6's) the
  whole would take about five and a half hours. On the machine of run
  `route-11` (Intel Xeon at 2.00 GHz) each stage took 2 to 2.9 times as
  long: 5 h 12 min to the end of detailed routing (212 min of it), so the
  whole run would take about seven hours there.

## Release 1.2

Release 1.2 is the set of hand-off views that run `route-7` built (commit
5de67cd, one `make signoff` from a clean checkout), with the integration
notes (`doc/integration.rst`) and the IR report from the same run. It
replaces release 1.1 (run `route-5`, on which the project's own clock
report missed the clock-pin slew at FF). The sign-off command and all the
project's own checks pass on it. The release record is
`runs/release-3.rst`.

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
floorplan of the frozen RTL gave the outline below, for the limits.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | one stage of the flow in `build/wcb`, redone when the content of its inputs changes; `eco` repairs setup and hold on the routed database, first by faster (setup) and slower (hold) flavours of the cells on the missing paths, which keeps every wire; only for a miss left over does it size cells or add hold buffers, routes again only the nets that these change, and repeats the swaps on the routed extraction (runs `eco-9` to `eco-11`); it stops on a net without wires, an open net, a router violation, an unplaced cell or a net that gains a wire while its own is held aside (the first and the last seen to fail in run `eco-11`); in runs `route-8` and `route-9` it closed setup by two swaps |
| `make views` | GDS, LEF abstract, netlist, SPEF, constraints per mode and a timing model per corner in `build/wcb/views` |
| `make views-check` | the views read back against the outline, the pin plan, the netlist and the block's own port timing |
| `make clock-report` | clock insertion, skew, port-register spread, clock slew and macro clock lead at SS, TT and FF, against the specification's tree targets |
| `make sources`, `macro-libs` | the IR check's bump feed points, and the macros' Liberty without power tables |
| `make image`, `image-final` | pictures of the placed and the routed design |
| `make bench` | the twelve bench runs through `signoff` |
| `make model` | both protocol models with rumur (outside CI) |
| `make signoff` | every stage to GDS, the ECO stage, the views, the whole sign-off and the project's own checks |
| `make ci` | what CI runs |

`make signoff` ran from a clean checkout of commit 17831f4, with 8
threads (run `route-9`), and took 3 minutes to the floorplan, 10 to place,
13.5 for the clock tree and its repair, 20 for global routing, 82.5 for
detailed routing, 18 for the final step and the ECO stage, and 31.5 for
the views, the sign-off and the project's own checks, 178 minutes in all,
with a peak of 27.0 GB in detailed routing. Route-8's run of commit
f1376a4 took 179 minutes and route-7's of commit 5de67cd 188 on the same
machine type; the same work took about twice as long per stage on the
machine of run `route-6` (197 minutes of detailed routing), so a slower
machine needs five to six hours.

## The project's own checks

The checks that the sign-off command does not make are short scripts of the
project's own, listed below with their result on the final database of run
`route-9`, run by `make signoff` after its sign-off (run `signoff-13`): 7
passed, 0 failed.
Each was seen to fail on a bad input, as the last column says.

| Check | Script | Result | Seen to fail on |
|---|---|---|---|
| Floorplan and scan targets (utilization, outline, macros, keep-outs, pins, chains, layers) | `flow/check_floorplan.tcl` | passes | a pin moved to the wrong edge (`tests/cases/pin_wrong_edge`, in CI) |
| SLVT share at most 35% of cells | `flow/check_vt_share.tcl` | 14.2% of 70,889 cells | a copy with every RVT cell swapped to SLVT (`tests/cases/slvt_heavy`, in CI) |
| No control output unknown after reset (Icarus, four-state) | `tests/xprop/run.sh` | passes | the same run with the reset never asserted (`+skip_reset`) |
| Scan shift through every chain | `tests/scan/run_scan_shift.sh` | 9 of 9 chains on the routed netlist | a placed netlist with one chain cut, in a temporary copy |
| Static drop per rail at 1.25 times the workload's power, SRAM share marked as an estimate | `tests/ir/ir_report.py` | 1.42% VDD, 1.57% VSS at 1.25 times the sustained window's power (69.23 mW, run signoff-13) | hand-written cases with a rail over the limit, a missing rail, a short line, a missing figure, a whole-run average, another run's activity, other feed points and no macro power (`tests/ir/run_fails.sh`, in CI) |
| Clock tree targets at SS, TT and FF: port-register spread, macro clock lead, clock-pin slew | `flow/clock_report.tcl` (`make clock-report`) | passes at all three corners: clock-pin slew 49.9, 35.8 and 28.5 ps against 80, 55 and 45 (the line-store mask macro's clock pin); the port registers lie within -37.8 to +29.6 ps (SS), -29.0 to +26.1 ps (TT) and -24.9 to +24.2 ps (FF) of the mean against 40, and the macro clock lead is within its windows | the routed database of run route-1, which missed all three (run cts-5) |
| Views read back: outline, pins by edge and layer, model ports and arcs against the netlist, constraints per mode | `tests/views/run.sh` (`make views-check`) | passes, 6 of 6 (abstract, GDS, models at SS and FF, constraints of both modes) | twelve bad views, such as a shrunk outline, a moved pin and a shifted arc (`tests/views/cases/run.sh`, in CI) |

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
