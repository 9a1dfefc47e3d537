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

The picture shows the routed design of run `route-4` (commit ba5c524,
after its ECO stage): the nine line-store macros in three columns east of
centre, the completion and snoop queue macros in the west band and the
tracker payload macro in the north band, drawn with the M5 to M7 straps
and signal wires.

## Status

The design is **not signed off**. The figures below come from run
`route-4`, one `make signoff` from a clean checkout of commit ba5c524 that
built every stage to GDS, ran the ECO stage, the views, the sign-off (run
`signoff-6`) and the project's own checks as one command, and from the
release run on the same database (run `release-1`, commit d6af803, which
changes only the pending list and records).

The sign-off fails on one figure: the port registers spread to 51.0 ps
from their mean at SS, against 45.5 ps, on 15 of 3,050 registers (TT and
FF pass). It stands in `signoff/pending` with its cause and the attempts
made. Inside the command the sign-off also flagged the pending rows for
hold and clock-pin slew, which nothing failed under any more, and those
rows were removed (commit d6af803). With that list, the whole sign-off of
the same database gives `SIGNOFF OPEN` (26 passed, `clocks` open; run
with `--record`, which wrote `runs/signoff.csv` from it), and the release
run fails on the port registers alone (27 passed). Setup, hold, slew,
capacitance, clock-pin slew, power, IR drop, DRC, LVS and routing are
met.

The targets of the specification are listed below against the measured
results.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Write throughput (workload) | at least 1000 per 1000 cycles | 1000 | signoff-6 | met |
| Flit throughput (workload) | at least 250 per 1000 cycles | 250 | signoff-6 | met |
| Completion latency without contention | at most 14 cycles | 8 | signoff-6 | met |
| Bench runs, RTL and netlists | every run passes | 16 of 16 bench items; gate simulation 24 of 24 items | signoff-6 | met |
| Line and branch coverage | at least 90% | 99.4% lines, 98.6% branches | signoff-6 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-6 | met |
| Die area (outline goal) | at most 21,572 um2 | 21,571 um2 (129.276 x 166.860 um) | signoff-6 | met |
| Starting utilization | 56% | 56.6% at global placement (floorplan check) | route-4 | met |
| Setup, routed, both modes, SS, TT and FF | no negative slack | +12.2 ps at SS | signoff-6 | met |
| Hold, routed, both modes, SS, TT and FF | no negative slack | +3.6 ps at FF, +18.6 ps at SS | signoff-6 | met |
| Slew, capacitance, fanout | within Liberty's limits | no pin over (worst slew 298.6 ps at SS against 320) | signoff-6 | met |
| Clock-pin slew | at most 60 ps at TT | 52.0 ps | signoff-6 | met |
| Port registers from their mean | at most 45.5 ps (5% of the period) | 51.0 ps at SS (15 of 3,050 over), 40.5 ps at TT, 34.2 ps at FF | signoff-6 | open |
| Static IR drop at the workload's peak power | at most 2.4% per rail (3% at 1.25 times) | 1.26% at 68.77 mW | signoff-6 | met |
| Crossings, equivalence, RTL match | clean | clean | signoff-6 | met |
| Routing, DRC and LVS | clean | clean (DRC on the windows that the command draws) | signoff-6 | met |
| Scan shift through all nine chains | every chain | 9 of 9 on the routed netlist | signoff-6 | met |

Power and drop are taken over the workload run's sustained window (1,215
to 3,033 ns), which is the peak that the limits mean. The SRAM models carry
no power of their own, so the macros' power is the limits' 2 mW each, and
every power and IR figure here is an estimate.

What is open, besides the table's miss:

- The port registers at SS. A balancing step at global route, which
  re-taps late clock leaves (and gate copies that drive registers
  directly, such as the one of the worst register) onto earlier branches
  of their own clock domain and gives early leaves a delay buffer, took the
  port registers from 119 to 0 over the bound on route-4's global route
  estimate (run `grt-6`). Built into the stage before its timing repair,
  it stops that repair with `EST-0104` (inconsistent parasitics state),
  so it sits on the branch `port-balance` and is not in the flow.
- The project's own clock report holds the tree to tighter targets than
  the sign-off, and misses two: the port registers at SS (48.4 ps on its
  own register count, target 40) and the clock-pin slew at FF (49.3 ps,
  target 45).
- The ECO stage ran as a scripted stage but had nothing to repair on this
  database (setup +12.2 ps and hold +3.6 ps over its 2 ps margins). Its
  path for added or resized cells, with the router's passes over the whole
  die, was last exercised on run `route-3`, where it did not finish.
- Detailed routing takes about 110 minutes (111 in run `route-4`).

## Release 1.0

Release 1.0 is the set of hand-off views that run `route-4` built (commit
ba5c524, one `make signoff` from a clean checkout), with the integration
notes (`doc/integration.rst`) and the IR report from the same run. It is
**not signed off**: its sign-off misses the port-register spread at SS, as
the status above says. The release record is `runs/release-1.rst`.

| View | File | SHA-256 |
|---|---|---|
| Layout | `wcb.gds` | `68ec6d50a131d209ae680448c3d01ca034a303f584992de2cea505855c62387a` |
| Abstract | `wcb.lef` | `78f0c108f8df7d0e52bf20962faad2f561d5a87bba9658ef2115063779eb2694` |
| Netlist | `wcb.v` | `9dace989380fa8c030039254fcc5e5508a151189026b11836745e8d298d9639a` |
| Parasitics | `wcb.spef` | `84bab6ddcce2cdd5df809a1e873db9459658505859021c4e8457f53a6aa7cd94` |
| Constraints, functional | `wcb_func.sdc` | `7e5c66b826ce2e5c4ba801ca2364e6920ce3c77f23e0b8377f72127d4f251205` |
| Constraints, shift | `wcb_shift.sdc` | `577cb32e8926085e5e4f4fb57570509e3f2791ee6731f931c29f474abc709bfc` |
| Timing model, SS | `wcb_slow.lib` | `82b9215c2b8e973fea6001572bc522eb29ab5a2235edbb784e95395aba030687` |
| Timing model, FF | `wcb_fast.lib` | `d8f050666e6417e717ddd60b75dc9afc329b814bddd66a9cadfea6d937b4882e` |

`signoff run signoff/wcb.toml --release` on route-4's database, with the
pending list of commit d6af803 (run `release-1`), gives `SIGNOFF FAIL wcb
(not signed off): 27 passed; failed: clocks`. It fails only on the port
registers at SS, which is the one item of the pending list, since the
release bars let no open item pass.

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
database, and `make views-check` reads them back. Release 1.0 is the set
that run `route-4` built; its checksums are in the release section. The
views are not signed off, and no view is committed.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | one stage of the flow in `build/wcb`, redone when the content of its inputs changes; `eco` repairs setup and hold on the routed database and routes only the changed nets again, and keeps every wire when nothing but flavours changed; in run `route-4` it had nothing to repair |
| `make views` | GDS, LEF abstract, netlist, SPEF, constraints per mode and a timing model per corner in `build/wcb/views` |
| `make views-check` | the views read back against the outline, the pin plan, the netlist and the block's own port timing |
| `make clock-report` | clock insertion, skew, port-register spread, clock slew and macro clock lead at SS, TT and FF, against the specification's tree targets |
| `make sources`, `macro-libs` | the IR check's bump feed points, and the macros' Liberty without power tables |
| `make image`, `image-final` | pictures of the placed and the routed design |
| `make bench` | the twelve bench runs through `signoff` |
| `make model` | both protocol models with rumur (outside CI) |
| `make signoff` | every stage to GDS, the ECO stage, the views, the whole sign-off and the project's own checks |
| `make ci` | what CI runs |

`make signoff` ran once from a clean checkout of commit ba5c524, with 8
threads (run `route-4`), and took 4 minutes to the floorplan, 13 to place,
14 for the clock tree and its repair, 18 for global routing, 111 for
detailed routing, 6 for the final step, 14 for the ECO stage, 5 for the
views, about 30 for the sign-off and 10 for the project's own checks.

## The project's own checks

The checks that the sign-off command does not make are short scripts of the
project's own, listed below with their result on the final database of run
`route-4`, run by `make signoff` after its sign-off (run `signoff-6`): 6
passed and the clock report failed. Each was seen to fail on a bad input,
as the last column says.

| Check | Script | Result | Seen to fail on |
|---|---|---|---|
| Floorplan and scan targets (utilization, outline, macros, keep-outs, pins, chains, layers) | `flow/check_floorplan.tcl` | passes | a pin moved to the wrong edge (`tests/cases/pin_wrong_edge`, in CI) |
| SLVT share at most 35% of cells | `flow/check_vt_share.tcl` | 14.1% of 70,760 cells | a copy with every RVT cell swapped to SLVT (`tests/cases/slvt_heavy`, in CI) |
| No control output unknown after reset (Icarus, four-state) | `tests/xprop/run.sh` | passes | the same run with the reset never asserted (`+skip_reset`) |
| Scan shift through every chain | `tests/scan/run_scan_shift.sh` | 9 of 9 chains on the routed netlist | a placed netlist with one chain cut, in a temporary copy |
| Static drop per rail at 1.25 times the workload's power, SRAM share marked as an estimate | `tests/ir/ir_report.py` | 1.41% VDD, 1.57% VSS at 1.25 times the sustained window's power (run signoff-6) | hand-written cases with a rail over the limit, a missing rail, a short line, a missing figure, a whole-run average, another run's activity, other feed points and no macro power (`tests/ir/run_fails.sh`, in CI) |
| Clock tree targets at SS, TT and FF: port-register spread, macro clock lead, clock-pin slew | `flow/clock_report.tcl` (`make clock-report`) | fails at SS and FF: port registers up to 48.4 ps (SS), 39.9 ps (TT) and 36.5 ps (FF) from the mean against 40; clock-pin slew 58.9, 52.0 and 49.3 ps against 80, 55 and 45; the macro clock lead is within its windows | the routed database of run route-1, which missed all three (run cts-5) |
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
