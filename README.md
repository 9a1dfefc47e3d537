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

The picture shows the routed design of run `route-8` (commit f1376a4,
after its ECO stage, which swapped two cells' threshold voltage and
rerouted nothing): the nine line-store macros in three columns east of
centre, the completion and snoop queue macros in the west band and the
tracker payload macro in the north band, drawn with the M5 to M7 straps
and signal wires.

## Status

**Signed off by run `route-7`; the head's flow is built and passes every
check of the design (run `route-8`), and its sign-off passes on the
renewed record (run `signoff-12`), but no one-command `make signoff` of
the head has passed yet.**

- Run `route-7` is one `make signoff` from a clean checkout of commit
  5de67cd (empty `build/`, 8 threads, started once as one command), which
  exited with status 0 after 188 minutes with `SIGNOFF PASS wcb: 28
  passed` and `own checks: 7 passed, 0 failed`. Release 1.2 is its views.
- Commit f1376a4 changed two stage inputs: global routing reserves more
  of M2 and M3 (run `drt-3`), and the ECO stage makes its setup flavour
  swaps itself so that swapped cells keep their wires (run `eco-9`). Run
  `route-8` is one `make signoff` from a clean checkout of f1376a4: 179
  minutes, every stage built, the ECO stage closed the routed setup miss
  (-4.58 to +3.93 ps at SS) by two swaps without routing, own checks 7 of
  7, and the sign-off (run `signoff-10`) passed every check of the design
  and failed only `record`: the wire length lay 2.4% above the recorded
  figure (2% allowed), moved on purpose by the global route change.
- The record was renewed from route-8's database with `signoff run
  --record` (run `signoff-11`, commit 3bedae5), and the plain sign-off of
  route-8's database on the renewed record (run `signoff-12`) gives:

```
SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
```

- The ECO stage changed again after f1376a4 (commit e52cea4): its path
  for added cells now takes the clock tree's non-default rule off the
  nets that keep their wires while the router runs (run `eco-10`), and it
  reads the parasitics again after setup swaps before a stock repair. On
  route-8's database the new code only reads the parasitics again once,
  which changes no cell or wire, so `make signoff` at the head is
  expected to rebuild route-8's database; it has not been run.

The pending list (`signoff/pending`) is empty. Both modes are timed at SS,
TT and FF, the die meets the outline goal and the grid is as sized. The
figures below come from runs `route-8` and `signoff-12` (flow of commit
f1376a4, record of commit 3bedae5).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Write throughput (workload) | at least 1000 per 1000 cycles | 1000 | signoff-12 | met |
| Flit throughput (workload) | at least 250 per 1000 cycles | 250 | signoff-12 | met |
| Completion latency without contention | at most 14 cycles | 8 | signoff-12 | met |
| Bench runs, RTL and netlists | every run passes | 16 of 16 bench items; gate simulation 24 of 24 items | signoff-12 | met |
| Line and branch coverage | at least 90% | 99.4% lines, 98.6% branches | signoff-12 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-12 | met |
| Die area (outline goal) | at most 21,572 um2 | 21,571 um2 (129.276 x 166.860 um) | signoff-12 | met |
| Starting utilization | 56% | 56.6% at global placement (floorplan check) | route-8 | met |
| Setup, routed, both modes, SS, TT and FF | no negative slack | +3.9 ps at SS (TT +128.4, FF +171.5), after two ECO flavour swaps | signoff-12 | met |
| Hold, routed, both modes, SS, TT and FF | no negative slack | +8.1 ps at FF, +24.2 ps at SS, +16.0 ps at TT | signoff-12 | met |
| Slew, capacitance, fanout | within Liberty's limits | no pin over (worst slew 280.3 ps at SS against 320) | signoff-12 | met |
| Clock-pin slew | at most 60 ps at TT | 23.6 ps at the registers | signoff-12 | met |
| Port registers from their mean | at most 45.5 ps (5% of the period) | 35.4 ps at SS (0 of 3,050 over), 27.4 ps at TT, 23.4 ps at FF | signoff-12 | met |
| Clock tree targets of the specification (own clock report) | port registers within 40 ps; clock-pin slew 80, 55 and 45 ps at SS, TT and FF | port registers within -37.8 to +29.6 ps (SS); clock-pin slew 49.9, 35.8 and 28.5 ps (a macro clock pin) | route-8 | met |
| Static IR drop at the workload's peak power | at most 2.4% per rail (3% at 1.25 times) | 1.25% at 69.23 mW (1.57% at 1.25 times) | signoff-12 | met |
| Crossings, equivalence, RTL match | clean | clean | signoff-12 | met |
| Routing, DRC and LVS | clean | clean (DRC on the windows that the command draws) | signoff-12 | met |
| Scan shift through all nine chains | every chain | 9 of 9 on the routed netlist | route-8 | met |

Power and drop are taken over the workload run's sustained window (1,215
to 3,033 ns), which is the peak that the limits mean. The SRAM models carry
no power of their own, so the macros' power is the limits' 2 mW each, and
every power and IR figure here is an estimate.

What is open, or met with little room:

- No one-command `make signoff` of the head has passed. Route-8's only
  miss was the record, since renewed; the ECO stage's script changed
  after it (see above). The next long run is `make signoff` from a clean
  checkout of the head.
- Setup at SS is met by 3.9 ps, 1.9 ps above the ECO stage's margin, on
  the drain's address index fanout into the head word registers
  (`u_drain/address_index[1]` to `u_drain/head_word_q[586]`), after the
  ECO stage made two of its cells faster; before the stage it missed by
  4.58 ps (route-8's extraction). Hold at FF is met by 8.1 ps on the
  input `rwd_data[229]` into the RwD skid.
- The ECO stage's path for added or resized cells has now routed clean
  once, on a trial only: on drt-3's routed database with three hold
  buffers forced in (hold margin 9 ps, the hold swaps skipped), run
  `eco-10` routed the 76 nets that the incremental global route left
  without wires clean in 18.5 minutes, by taking the clock tree's
  non-default rule off the nets that keep their wires (the cause of the
  893 unmended violations of run `eco-8`). But that route undid the
  setup swaps (+3.93 ps before it, -4.43 ps after it at SS), and the
  stage does not repair again after routing, so on this path it can end
  with a setup miss. It has not run inside a `make signoff`. With the
  rule off, the nets that the stage routes keep only the default spacing
  from the clock tree's wires. The stage's path for flavour
  swaps alone, the usual one, keeps every wire and routes nothing (runs
  `eco-9` and `route-8`).
- Run time. On this machine a full `make signoff` takes 179 minutes
  (route-8), of which detailed routing takes 88; the router's first
  pass leaves 19,450 violations spread over the standard-cell areas.
  Runs `drt-1` and `drt-2` found no single cause: the scan enable's
  pins draw twice their share, a third of the first pass's violations on
  M3 and M4 lie next to the grid's via stacks from the M2 rails to the
  M5 straps (single on-track cuts there gave no gain, and a sparser grid
  would break the drop limit). Run `drt-3`'s layer change, taken into
  the flow at f1376a4, cut the router's first pass from 21,725 to 19,450
  violations and the full run from 188 to 179 minutes. On a machine
  about twice as slow per thread (route-6's) the whole would take about
  five and a half hours.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | one stage of the flow in `build/wcb`, redone when the content of its inputs changes; `eco` repairs setup and hold on the routed database, first by faster (setup) and slower (hold) flavours of the cells on the missing paths, which keeps every wire; only for a miss left over does it size cells or add hold buffers, and then routes the nets without wires again (runs `eco-9` and `eco-10`); in run `route-8` it closed setup by two swaps |
| `make views` | GDS, LEF abstract, netlist, SPEF, constraints per mode and a timing model per corner in `build/wcb/views` |
| `make views-check` | the views read back against the outline, the pin plan, the netlist and the block's own port timing |
| `make clock-report` | clock insertion, skew, port-register spread, clock slew and macro clock lead at SS, TT and FF, against the specification's tree targets |
| `make sources`, `macro-libs` | the IR check's bump feed points, and the macros' Liberty without power tables |
| `make image`, `image-final` | pictures of the placed and the routed design |
| `make bench` | the twelve bench runs through `signoff` |
| `make model` | both protocol models with rumur (outside CI) |
| `make signoff` | every stage to GDS, the ECO stage, the views, the whole sign-off and the project's own checks |
| `make ci` | what CI runs |

`make signoff` ran from a clean checkout of commit f1376a4, with 8
threads (run `route-8`), and took 3 minutes to the floorplan, 10 to place,
11 for the clock tree and its repair, 18 for global routing, 88 for
detailed routing, 5 for the final step, 13 for the ECO stage, about 24
for the views and the sign-off and 8 for the project's own checks, 179
minutes in all, with a peak of 26.1 GB in detailed routing. Route-7's
run of commit 5de67cd took 188 minutes on the same machine type; the same
work took about twice as long per stage on the machine of run `route-6`
(197 minutes of detailed routing), so a slower machine needs five to six
hours.

## The project's own checks

The checks that the sign-off command does not make are short scripts of the
project's own, listed below with their result on the final database of run
`route-8`, run by `make signoff` after its sign-off (run `signoff-10`): 7
passed, 0 failed.
Each was seen to fail on a bad input, as the last column says.

| Check | Script | Result | Seen to fail on |
|---|---|---|---|
| Floorplan and scan targets (utilization, outline, macros, keep-outs, pins, chains, layers) | `flow/check_floorplan.tcl` | passes | a pin moved to the wrong edge (`tests/cases/pin_wrong_edge`, in CI) |
| SLVT share at most 35% of cells | `flow/check_vt_share.tcl` | 14.2% of 70,889 cells | a copy with every RVT cell swapped to SLVT (`tests/cases/slvt_heavy`, in CI) |
| No control output unknown after reset (Icarus, four-state) | `tests/xprop/run.sh` | passes | the same run with the reset never asserted (`+skip_reset`) |
| Scan shift through every chain | `tests/scan/run_scan_shift.sh` | 9 of 9 chains on the routed netlist | a placed netlist with one chain cut, in a temporary copy |
| Static drop per rail at 1.25 times the workload's power, SRAM share marked as an estimate | `tests/ir/ir_report.py` | 1.42% VDD, 1.57% VSS at 1.25 times the sustained window's power (69.23 mW, run signoff-10) | hand-written cases with a rail over the limit, a missing rail, a short line, a missing figure, a whole-run average, another run's activity, other feed points and no macro power (`tests/ir/run_fails.sh`, in CI) |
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
