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

The picture shows the routed design of run `route-5` (commit 02ca5dc,
after its ECO stage, which changed nothing): the nine line-store macros in
three columns east of centre, the completion and snoop queue macros in the
west band and the tracker payload macro in the north band, drawn with the
M5 to M7 straps and signal wires.

## Status

The figures below come from run `route-5`, one `make signoff` from a clean
checkout of commit 02ca5dc that built every stage to GDS, ran the ECO
stage, the views, the sign-off (run `signoff-7`) and the project's own
checks as one command, and from the release run on the same database (run
`release-2`). Two flow changes came after it: a leaf step in the global
route stage (commit 4238ba8) and a hold repair by flavour swaps in the ECO
stage (commit beaef6a, run `eco-7`).

The sign-off command gives **SIGNOFF PASS** on this database (28 passed,
the rest not applicable), both in the run inside `make signoff` and in the
release run, with an empty pending list. Every target below is met. The
project's own clock report, which holds the tree to tighter targets than
the sign-off, misses one of them on this database (the clock-pin slew at
FF, below), so the own checks do not all pass and the block is not yet
signed off in full.

Run `route-6`, a `make signoff` from a clean checkout with both flow
changes (started at commit dfd4d62 and fast-forwarded to beaef6a before
its ECO stage, which alone reads the changed files), routed with no
violation, and its routed database meets every target of the clock
report at SS, TT and FF (clock-pin slew 50.1, 35.8 and 28.6 ps, run by
hand before the ECO stage). The other own checks but the IR report, run
by hand on its final database, pass as well. Its sign-off step had not
ended when this commit was made, so it has no verdict yet and the table
keeps route-5's figures.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Write throughput (workload) | at least 1000 per 1000 cycles | 1000 | signoff-7 | met |
| Flit throughput (workload) | at least 250 per 1000 cycles | 250 | signoff-7 | met |
| Completion latency without contention | at most 14 cycles | 8 | signoff-7 | met |
| Bench runs, RTL and netlists | every run passes | 16 of 16 bench items; gate simulation 24 of 24 items | signoff-7 | met |
| Line and branch coverage | at least 90% | 99.4% lines, 98.6% branches | signoff-7 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-7 | met |
| Die area (outline goal) | at most 21,572 um2 | 21,571 um2 (129.276 x 166.860 um) | signoff-7 | met |
| Starting utilization | 56% | 56.6% at global placement (floorplan check) | route-5 | met |
| Setup, routed, both modes, SS, TT and FF | no negative slack | +17.5 ps at SS (TT +124.2, FF +168.3) | signoff-7 | met |
| Hold, routed, both modes, SS, TT and FF | no negative slack | +2.0 ps at FF, +19.9 ps at SS, +19.3 ps at TT | signoff-7 | met |
| Slew, capacitance, fanout | within Liberty's limits | no pin over (worst slew 299.8 ps at SS against 320) | signoff-7 | met |
| Clock-pin slew | at most 60 ps at TT | 52.9 ps | signoff-7 | met |
| Port registers from their mean | at most 45.5 ps (5% of the period) | 38.8 ps at SS (0 of 3,050 over), 31.3 ps at TT, 26.5 ps at FF | signoff-7 | met |
| Clock tree targets of the specification (own clock report) | port registers within 40 ps; clock-pin slew 80, 55 and 45 ps at SS, TT and FF | port registers within 38.6 ps; clock-pin slew 59.8, 52.9 and 50.1 ps | signoff-7 | open (FF slew) |
| Static IR drop at the workload's peak power | at most 2.4% per rail (3% at 1.25 times) | 1.26% at 68.80 mW | signoff-7 | met |
| Crossings, equivalence, RTL match | clean | clean | signoff-7 | met |
| Routing, DRC and LVS | clean | clean (DRC on the windows that the command draws) | signoff-7 | met |
| Scan shift through all nine chains | every chain | 9 of 9 on the routed netlist | signoff-7 | met |

Power and drop are taken over the workload run's sustained window (1,215
to 3,033 ns), which is the peak that the limits mean. The SRAM models carry
no power of their own, so the macros' power is the limits' 2 mW each, and
every power and IR figure here is an estimate.

What is open:

- The clock-pin slew at FF in the project's own clock report: 50.1 ps
  against its target of 45 ps on route-5, on tag registers of combine
  entry 20, whose leaf holds two register groups 14 to 19 um apart (runs
  grt-8 and grt-10). The sign-off's limit (60 ps at TT, 52.9 ps) is met.
  The leaf step of commit 4238ba8 centres such a leaf's buffer on its
  registers. On route-6's routed database the clock report passes at all
  three corners (28.6 ps at FF, run `route-6`), but that run's sign-off
  and full own checks are still to be run, so the item stays open until
  `make signoff` finishes on it.
- Hold at FF is met by 2.0 ps only on route-5, on a scan-in pin of the RwD
  skid (`skid_word_q[547]/SI`), which is the ECO stage's own margin. The
  ECO stage now repairs such a path by giving a cell on it a slower
  flavour, which keeps every wire: with a 6 ps margin set for the trial,
  one swap took it to +9.0 ps at extraction and in the sign-off's timing
  (run `eco-7`). The flow keeps its 2 ps margin.
- On route-6 the ECO stage's extraction reads setup +7.3 ps at SS, against
  +17.5 ps on route-5, on the decision loop from an RwD address copy to
  `u_decide/merge_found_q`, whose launch clock arrives 59.5 ps after its
  capture clock (run `route-6`). It is met, with less room.
- The ECO stage's path for added or resized cells, with the router's
  passes over the whole die, was last exercised on run `route-3`, where
  it did not finish. The flavour swap path ran in full in run `eco-7`,
  which also showed that a repair command can destroy the wires of a
  swapped cell's nets. The stage now routes such nets again, a path that
  has not run yet.
- Detailed routing took 197 minutes in run `route-6` with nothing else on
  the machine (173 in `route-5`, 111 in `route-4`), so a full `make
  signoff` no longer fits a working session with its sign-off. The first
  repair pass alone took 56 minutes, and the last 17 violations, at the
  outputs of combine entries' clock gates, needed the stubborn-tile pass
  (26 minutes). The cause of the rise was not looked into further.

## Release 1.1

Release 1.1 is the set of hand-off views that run `route-5` built (commit
02ca5dc, one `make signoff` from a clean checkout), with the integration
notes (`doc/integration.rst`) and the IR report from the same run. It
replaces release 1.0 (run `route-4`, which missed the port-register spread
at SS). The sign-off command passes on it, and the project's own clock
report misses the clock-pin slew at FF, as the status above says. The
release record is `runs/release-2.rst`.

| View | File | SHA-256 |
|---|---|---|
| Layout | `wcb.gds` | `cd5d673df7ee1fa9ce4c402492e2797b2a4db7d8c895c27c7871baaec693c09b` |
| Abstract | `wcb.lef` | `78f0c108f8df7d0e52bf20962faad2f561d5a87bba9658ef2115063779eb2694` |
| Netlist | `wcb.v` | `c9b8b9a802e9982259afeedc5aa79ead1011f90ca145cb180c0950e9f918e439` |
| Parasitics | `wcb.spef` | `b85729d7b4e279a4fcce16262a819c0a9130b468e48efa94714faee6156ab89a` |
| Constraints, functional | `wcb_func.sdc` | `265cbfeddc9fd285599ec830df43c7e493c6c7f871ff2f0f3638181ae8fa287d` |
| Constraints, shift | `wcb_shift.sdc` | `84ccb7ae5ac388f1de1bc2c5743ec3bff21342f66b1024661aca7adb0d9633b9` |
| Timing model, SS | `wcb_slow.lib` | `11c41f5590fbb8199682c46f0a7d7102f7de0f32cf4a2dbf0eaa5163ca8b7436` |
| Timing model, FF | `wcb_fast.lib` | `4263efac63e3a8dd61cfbdf194c400f7b5a3adc43cf4fa95dc57d823c32fc563` |

`signoff run signoff/wcb.toml --release` on route-5's database, with the
empty pending list of commit 02ca5dc (run `release-2`), gives `SIGNOFF PASS
wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults`.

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
database, and `make views-check` reads them back. Release 1.1 is the set
that run `route-5` built; its checksums are in the release section. No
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | one stage of the flow in `build/wcb`, redone when the content of its inputs changes; `eco` repairs setup and hold on the routed database, hold first by slower flavours of the cells on short paths, routes only the changed nets again, and keeps every wire when nothing but flavours changed; in run `route-5` it had nothing to repair |
| `make views` | GDS, LEF abstract, netlist, SPEF, constraints per mode and a timing model per corner in `build/wcb/views` |
| `make views-check` | the views read back against the outline, the pin plan, the netlist and the block's own port timing |
| `make clock-report` | clock insertion, skew, port-register spread, clock slew and macro clock lead at SS, TT and FF, against the specification's tree targets |
| `make sources`, `macro-libs` | the IR check's bump feed points, and the macros' Liberty without power tables |
| `make image`, `image-final` | pictures of the placed and the routed design |
| `make bench` | the twelve bench runs through `signoff` |
| `make model` | both protocol models with rumur (outside CI) |
| `make signoff` | every stage to GDS, the ECO stage, the views, the whole sign-off and the project's own checks |
| `make ci` | what CI runs |

`make signoff` ran once from a clean checkout of commit 02ca5dc, with 8
threads (run `route-5`), and took 4 minutes to the floorplan, 17 to place,
18 for the clock tree and its repair, 28 for global routing, 173 for
detailed routing, 8 for the final step, 16 for the ECO stage, 6 for the
views, 51 for the sign-off and 16 for the project's own checks, 5 hours
and 38 minutes in all. The release run went beside the sign-off. Run
`route-6` took 5 minutes to the floorplan, 18 to place, 28 for the tree,
40 for global routing (the two slowed by a trial beside them), 197 for
detailed routing, 9 for the final step, 19 for the ECO stage and 6 for
the views; its sign-off step began 5 hours and 33 minutes after the
start and had not ended when this commit was made.

## The project's own checks

The checks that the sign-off command does not make are short scripts of the
project's own, listed below with their result on the final database of run
`route-5`, run by `make signoff` after its sign-off (run `signoff-7`): 6
passed and the clock report failed.
Each was seen to fail on a bad input, as the last column says.

| Check | Script | Result | Seen to fail on |
|---|---|---|---|
| Floorplan and scan targets (utilization, outline, macros, keep-outs, pins, chains, layers) | `flow/check_floorplan.tcl` | passes | a pin moved to the wrong edge (`tests/cases/pin_wrong_edge`, in CI) |
| SLVT share at most 35% of cells | `flow/check_vt_share.tcl` | 14.1% of 70,713 cells | a copy with every RVT cell swapped to SLVT (`tests/cases/slvt_heavy`, in CI) |
| No control output unknown after reset (Icarus, four-state) | `tests/xprop/run.sh` | passes | the same run with the reset never asserted (`+skip_reset`) |
| Scan shift through every chain | `tests/scan/run_scan_shift.sh` | 9 of 9 chains on the routed netlist | a placed netlist with one chain cut, in a temporary copy |
| Static drop per rail at 1.25 times the workload's power, SRAM share marked as an estimate | `tests/ir/ir_report.py` | 1.41% VDD, 1.57% VSS at 1.25 times the sustained window's power (68.80 mW, run signoff-7) | hand-written cases with a rail over the limit, a missing rail, a short line, a missing figure, a whole-run average, another run's activity, other feed points and no macro power (`tests/ir/run_fails.sh`, in CI) |
| Clock tree targets at SS, TT and FF: port-register spread, macro clock lead, clock-pin slew | `flow/clock_report.tcl` (`make clock-report`) | on route-6's routed database, run by hand, passes at all three corners (clock-pin slew 50.1, 35.8 and 28.6 ps); on route-5 it fails at FF: clock-pin slew 59.8, 52.9 and 50.1 ps against 80, 55 and 45; the port registers lie within -38.6 to +27.7 ps (SS), -30.9 to +24.8 ps (TT) and -26.1 to +26.1 ps (FF) of the mean against 40, and the macro clock lead (65.3 to 120.4 ps at SS, 35.2 to 74.3 ps at FF) is within its windows | the routed database of run route-1, which missed all three (run cts-5) |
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
the flow.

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
