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

The picture shows the routed design of run `route-3` (commit 3395534,
before its ECO stage): the nine line-store macros in three columns east of
centre, the completion and snoop queue macros in the west band and the
tracker payload macro in the north band, drawn with the M5 to M7 straps
and signal wires.

## Status

The design is **not signed off**. The figures below come from run
`route-3` (commit 3395534, recorded in `runs/`) and the sign-off of its
routed database, run `signoff-5`. The flow is that of commit 6532883 with
the clock nets on M6 and M7, over the macros, and the scan chains
restitched by clock leaf after the tree. `make signoff` was started from a
clean checkout and built every stage to the routed GDS, but it did not
complete as one command: its ECO stage failed once and was changed (the
extraction moved into a session of its own, commit 3395534), and the
second attempt was stopped after 80 minutes in routing. The sign-off was
then run by hand on the routed database before the ECO stage.

That sign-off passes 24 checks. Setup is met in both modes at every corner
(+2.0 ps at SS, against -95.9 ps in run `signoff-4`), and no pin is over
the slew or capacitance limit (23 over before). It misses hold by 10.8 ps
at FF on four `rwd_data` input paths, the port-register spread by 4.7 ps
at SS (50.2 against 45.5 ps), and the clock-pin slew at TT on 12 combine
entry registers (95.4 against 60 ps). Each miss stands in `signoff/pending`
with its figure and cause. The ECO stage's repair had already taken the
hold misses to +5.2 ps with 12 hold buffers, but its routing did not
finish (run `route-3`).

The targets of the specification are listed below against the measured
results.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Write throughput (workload) | at least 1000 per 1000 cycles | 1000 | signoff-5 | met |
| Flit throughput (workload) | at least 250 per 1000 cycles | 250 | signoff-5 | met |
| Completion latency without contention | at most 14 cycles | 8 | signoff-5 | met |
| Bench runs, RTL and netlists | every run passes | 16 of 16 bench items; gate simulation 24 of 24 items | signoff-5 | met |
| Line and branch coverage | at least 90% | 99.4% lines, 98.6% branches | signoff-5 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-5 | met |
| Die area (outline goal) | at most 21,572 um2 | 21,571 um2 (129.276 x 166.860 um) | signoff-5 | met |
| Starting utilization | 56% | 55.9% | route-3 | met |
| Setup, routed, both modes, SS, TT and FF | no negative slack | +2.0 ps at SS | signoff-5 | met |
| Hold, routed, both modes, SS, TT and FF | no negative slack | -10.8 ps at FF on 4 endpoints, -6.0 ps at TT and -1.8 ps at SS on 1, all `rwd_data` inputs | signoff-5 | open |
| Slew, capacitance, fanout | within Liberty's limits | no pin over (worst slew 277.6 ps at SS against 320) | signoff-5 | met |
| Clock-pin slew | at most 60 ps at TT | 95.4 ps on 12 pins | signoff-5 | open |
| Port registers from their mean | at most 45.5 ps (5% of the period) | 50.2 ps at SS (62 of 3,050 over), 43.4 ps at TT, 39.5 ps at FF | signoff-5 | open |
| Static IR drop at the workload's peak power | at most 2.4% per rail (3% at 1.25 times) | 1.25% at 68.7 mW | signoff-5 | met |
| Crossings, equivalence, RTL match | clean | clean | signoff-5 | met |
| Routing, DRC and LVS | clean | clean (DRC on the windows that the command draws) | signoff-5 | met |
| Scan shift through all nine chains | every chain | 9 of 9 on the routed netlist | route-3 | met |

Power and drop are taken over the workload run's sustained window (1,215
to 3,033 ns), which is the peak that the limits mean. The SRAM models carry
no power of their own, so the macros' power is the limits' 2 mW each, and
every power and IR figure here is an estimate.

What is open, besides the table's misses:

- `make signoff` has not yet run as one command from a clean checkout to
  its end. The ECO stage now keeps every wire and gives the router only the
  changed nets (34 in run `route-3`). The million router violations of
  runs `eco-5` and `eco-6` came from the extraction in the ECO session,
  which rewrites the wires; with the extraction in a session of its own the
  first pass counted 490 at 30% instead of 1,125,265. But each of the
  router's passes still sweeps the whole die (about 20 minutes at 8
  threads), one scan enable pin without access point (DRT-1231) cost a
  second round, and about 1,900 violations were left for later passes. The
  stage was stopped after 80 minutes. It no longer repairs slew, which the
  repair before routing now meets.
- Detailed routing takes about 100 minutes (103 in run `route-3`).
- The integration notes (`doc/integration.rst`) still give the figures of
  runs `route-1` and `signoff-3`, each table naming its run.
- No release was made. The views were built and read back from route-3's
  routed database, which is not signed off, and not from one uninterrupted
  `make signoff`; `signoff run --release` was not run on it.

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
database, and `make views-check` reads them back. They were last built from
the routed database of run `route-3` that run `signoff-5` judged. They are
not signed off, and no view is committed.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | one stage of the flow in `build/wcb`, redone when the content of its inputs changes; `eco` repairs setup and hold on the routed database and routes only the changed nets again; its routing had not finished after 80 minutes in run `route-3` |
| `make views` | GDS, LEF abstract, netlist, SPEF, constraints per mode and a timing model per corner in `build/wcb/views` |
| `make views-check` | the views read back against the outline, the pin plan, the netlist and the block's own port timing |
| `make clock-report` | clock insertion, skew, port-register spread, clock slew and macro clock lead at SS, TT and FF, against the specification's tree targets |
| `make sources`, `macro-libs` | the IR check's bump feed points, and the macros' Liberty without power tables |
| `make image`, `image-final` | pictures of the placed and the routed design |
| `make bench` | the twelve bench runs through `signoff` |
| `make model` | both protocol models with rumur (outside CI) |
| `make signoff` | every stage to GDS, the ECO stage, the views, the whole sign-off and the project's own checks |
| `make ci` | what CI runs |

`make signoff` was started from a clean checkout of commit f6d8920, with 8
threads (run `route-3`). It took 5 minutes to the floorplan, 12 to place,
13 for the clock tree and its repair, 21 for global routing, 103 for
detailed routing and 6 for the final step. Its ECO stage failed, and a
second `make signoff` at commit 3395534, which changes only the ECO
stage's scripts, kept every earlier stage (inputs unchanged) and ran the
ECO stage again; that one was stopped after 80 minutes in routing. The
views, the sign-off (run `signoff-5`) and the project's own checks were
then run by hand on the routed database, in a copy of the build.

## The project's own checks

The checks that the sign-off command does not make are short scripts of the
project's own, listed below with their result on the routed database of run
`route-3`, run by hand after its sign-off (run `signoff-5`): 6 passed and
the clock report failed. Each was seen to fail on a bad input, as the last column
says.

| Check | Script | Result | Seen to fail on |
|---|---|---|---|
| Floorplan and scan targets (utilization, outline, macros, keep-outs, pins, chains, layers) | `flow/check_floorplan.tcl` | passes | a pin moved to the wrong edge (`tests/cases/pin_wrong_edge`, in CI) |
| SLVT share at most 35% of cells | `flow/check_vt_share.tcl` | 14.3% of 71,263 cells | a copy with every RVT cell swapped to SLVT (`tests/cases/slvt_heavy`, in CI) |
| No control output unknown after reset (Icarus, four-state) | `tests/xprop/run.sh` | passes | the same run with the reset never asserted (`+skip_reset`) |
| Scan shift through every chain | `tests/scan/run_scan_shift.sh` | 9 of 9 chains on the routed netlist | a placed netlist with one chain cut, in a temporary copy |
| Static drop per rail at 1.25 times the workload's power, SRAM share marked as an estimate | `tests/ir/ir_report.py` | 1.41% VDD, 1.56% VSS at 1.25 times the sustained window's power (run signoff-5) | hand-written cases with a rail over the limit, a missing rail, a short line, a missing figure, a whole-run average, another run's activity, other feed points and no macro power (`tests/ir/run_fails.sh`, in CI) |
| Clock tree targets at SS, TT and FF: port-register spread, macro clock lead, clock-pin slew | `flow/clock_report.tcl` (`make clock-report`) | fails at every corner: port registers up to 52.9 ps (SS), 46.0 ps (TT) and 42.0 ps (FF) from the mean against 40; clock-pin slew 98.7, 95.4 and 95.9 ps against 80, 55 and 45; the macro clock lead is within its windows | the routed database of run route-1, which missed all three (run cts-5) |
| Views read back: outline, pins by edge and layer, model ports and arcs against the netlist, constraints per mode | `tests/views/run.sh` (`make views-check`) | passes, 6 of 6 (abstract, GDS, models at SS and FF, constraints of both modes) | twelve bad views, such as a shrunk outline, a moved pin and a shifted arc (`tests/views/cases/run.sh`, in CI) |

Two generators serve the sign-off configuration. `flow/bump_sources.tcl`
writes the IR check's feed points (`signoff/wcb.sources.toml`, committed,
regenerated by `make sources`) and fails when a net has no M9 stripe under a
pad. `flow/macro_liberty.py` writes the run-time copies of the register-file
Liberty without the kit's placeholder power tables (`make macro-libs`), since
the limits give each macro 2 mW, and fails on a file with no power groups.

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
