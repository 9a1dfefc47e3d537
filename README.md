# Sliven-WCB

Sliven-WCB is the back-invalidate-aware write combiner of a CXL 3 memory
expander port. It merges M2S RwD writes into 64-byte lines in a combine
buffer of 36 entries, drains them to the DRAM controller, returns NDR
completions in 256-byte flits, and holds the device's back-invalidate snoops
in a 24-entry tracker until the host's BIRsp returns, ordering each snoop
against the writes to its line. A lookup port lets the DRAM controller wait
for buffered writes and open snoops of a line before any other access to it.
The block is flat in ASAP7 at 1.1 GHz, with 53,361 cells after synthesis and
twelve register-file macros.

![Routed layout](doc/routed.png)

The picture shows the routed design of run `route-16` (commit ea73f82,
after the ECO stage, which gave four clock buffers of port register leaves
a faster flavour): the nine line-store macros in three columns east of
centre, the completion and snoop queue macros in the west band and the
tracker payload macro in the north band, drawn with the M5 to M7 straps and
signal wires.

## Status

**Signed off: `SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`** (run `signoff-17`), and the project's
own checks pass (7 of 7), both in run `route-16`: one `make signoff` from a
clean checkout of commit ea73f82 that built every stage, the ECO stage and
the views. The release bars on the same database and views (`make
release`, run `release-4`) give the same verdict. Die 128.736 x 166.050 um
(21,377 um2, goal 21,572), setup +0.5 ps at SS, hold +5.0 ps at FF, power
68.1 mW. The pending list is empty. CI (`bash .ci/run`, fresh clone with an
empty HOME) gives `ci: 10 passed, 0 failed` on 72bdb15 (run `ci-17`) and
on 17dd22c (run `ci-18`).

## Targets and results

The table lists the specification's targets against run `route-16`: one
`make signoff` from a clean checkout of commit ea73f82 (empty `build/`, 8
threads), whose sign-off is run `signoff-17` and whose release bars are run
`release-4`. Commits after ea73f82 change only documents and run records.

| Target | Limit | Measured | State |
|---|---|---|---|
| Write throughput, whole-line workload (64-byte writes of random data to new lines, tracker full, packer busy) | at least 1000 per 1000 cycles | 1000 | met |
| Write throughput, partial writes to new lines | at least 1000 per 1000 cycles | 1000 | met |
| Write throughput, partial writes with half of them merging into the eight newest lines | at least 1000 per 1000 cycles | 1000 | met |
| Write throughput, whole-line streams with one partial line in 20, 64 (`IDLE_TIMEOUT` 0), 127, 128, 129 and 130, and partial-line streams with 3 whole or 3 looked-up lines in 100 | 1000 per 1000 cycles in each of three windows (bench) | 1000 in every window, `rwd_ready` never low | met |
| Flit throughput, whole-line workload | at least 250 per 1000 cycles | 250 | met |
| Completion latency without contention | at most 14 cycles | 8 | met |
| Bench runs, RTL and netlists | every run passes | 16 of 16 bench items; gate simulation 24 of 24 items | met |
| Line and branch coverage | at least 90% | 99.6% lines, 98.7% branches | met |
| Mutants caught, all and control | at least 85% and 70% | 30 of 30, 20 of 20 | met |
| Die area (outline goal) | at most 21,572 um2 | 21,377 um2 (128.736 x 166.050 um) | met |
| Starting utilization | 56% within a point | 56.5% at global placement (floorplan check) | met |
| Setup, routed, both modes, SS, TT and FF | no negative slack | +0.5 ps at SS (TT +106.6, FF +163.5) | met, little room |
| Hold, routed, both modes, SS, TT and FF | no negative slack | +5.0 ps at FF (SS +12.2, TT +11.5) | met |
| Slew, capacitance, fanout | within Liberty's limits | no pin over | met |
| Clock-pin slew | at most 60 ps at TT | 21.7 ps | met |
| Port registers from their mean | at most 45.45 ps (5% of the period) | 38.1 ps (SS), 30.9 ps (TT), 30.3 ps (FF) | met |
| Clock tree targets of specification 4.1 (own clock report) | port registers within 40 ps; clock-pin slew 80, 55 and 45 ps at SS, TT and FF | -39.8 to +39.6 ps (SS), -29.9 to +32.5 ps (TT), -24.8 to +31.8 ps (FF); 50.5, 36.4 and 29.0 ps (line-store macro clock pins) | met |
| Static IR drop at the workload's peak power | at most 2.4% per rail | 1.19% VDD, 1.15% VSS at 68.12 mW | met |
| IR report at 1.25 times that power (own report) | at most 3% per rail | 1.49% VDD, 1.43% VSS | met |
| Crossings, equivalence, RTL match | clean | clean | met |
| Routing, DRC and LVS | clean | clean | met |
| SLVT share (own check) | at most 35% of cells | 13.3% of 71,425 cells | met |
| Scan shift through all nine chains (own check) | every chain | 9 of 9 on the routed netlist | met |
| Views read back (own check) | outline within the goal, pins, models, constraints | 6 of 6 | met |

Power and drop are taken over the workload run's sustained window (1,215
to 3,033 ns), which is the peak that the limits mean. The SRAM models carry
no power of their own, so the macros' power is the limits' 2 mW each, and
every power and IR figure here is an estimate.

What is open, or met with little room:

- Setup at SS is met by +0.5 ps, on the path from `dram_ready` to
  the DRAM output head register `u_drain/head_word_q[64]`, and hold at FF
  by +5.0 ps (`rwd_data` into the RwD ingress head). The ECO stage's own
  estimate reads that path at -1.28 ps. It found no faster flavour on the
  path, and the sizing repair that it tried added no cell and left no
  change (0 resized, 0 added).
- Rows U5 and U8 of the design review (the window stall, transfers in the
  cycles before a domain enters reset) changed only the documents and have
  no test; U4 is tested in part, and U7's near misses of the two reset pins
  are not tested.
- The bench does not test how many oldest lines drain for one write that
  waits for a free entry (up to eight by specification 2.8; eight seen),
  nor how soon after the wait starts the first one is chosen.
- The drain-order test's bound counts the numbers closed before the drain
  and the lines that leave by another rule during it, which is tighter than
  specification 2.8; its steps make no chain of out-of-order lines, and it
  does not cover the fall-back when the selected entry waits for an older
  entry of its line, an aged entry with closed numbers before it, or
  drains with `dram_ready` low.
- The request-side hazard of the register crossing (a core sample that
  mixes old and cleared packet bits) cannot be seen in the zero-delay
  bench. The bench checks what the ports show, and the design's argument
  is in specification 2.12 and the crossing reasons of the sign-off
  configuration.
- The ECO stage's path for added or resized cells has run only in forced
  trials (runs `eco-10` and `eco-11`), never inside a `make signoff`, and
  the branch that destroys the held wire of a net that a repair removed
  has not run. With the clock tree's non-default rule taken off while the
  stage routes, the nets that it routes keep only the default spacing from
  the tree's wires.
- The DRC deck of the sign-off command ran on 45 of the die's 221 windows,
  and its LVS traces metal and vias to the cells' pins without extracting
  devices, since the kit has no LVS deck.

## Release 1.3

Release 1.3 is the hand-off of the signed-off design: the views that run
`route-16` built in `build/wcb/views` (commit ea73f82, one `make signoff`
from a clean checkout), the IR report of the same run, and the integration
notes (`doc/integration.rst`). Its record is `runs/release-4.rst`. It
replaces release 1.2 (run `route-7`), whose RTL predates the mends of
the drain, the lookup port, the epoch and the register handshake (run
`function-6`) and the aged-line drain (run `function-7`), so release 1.2
must no longer be used.

| View | File | SHA-256 |
|---|---|---|
| Layout | `wcb.gds` | `d09592247e994205e1f06f6706812f7e4aa662b18e144fb6ea8416008ad55a78` |
| Abstract | `wcb.lef` | `3cbcf6b33276630b6781fa2d6ace370d9991222bfcb4c3eeb0954be27577ed5e` |
| Netlist | `wcb.v` | `3f6dc8ac7401e4ad7f48733aa704cec4220d6198366ea4124fcbe99b2acac2ea` |
| Parasitics | `wcb.spef` | `162dab304abafadc74360a55c3019f73851838e0a146cfa5ddf53cf92c766fdf` |
| Constraints, functional | `wcb_func.sdc` | `facd635b81858d209dcae7b5b41ea63eb3069ef66425512f894bb1a29528bc75` |
| Constraints, shift | `wcb_shift.sdc` | `4e7fa07194debe4c440d920d6c3e3a7b2d5f62815c6b4b3c031e023ae563eca6` |
| Timing model, SS | `wcb_slow.lib` | `68fd45ffd6aee2d5c9072313f1b380fe5fe46c928aabeefe7c694f08b1b1a69f` |
| Timing model, FF | `wcb_fast.lib` | `df3a479ec2aa9a19e8c78088fd688e77b1ee5e6c07c788ed0c6adfee9719997a` |
| IR report | `python3 tests/ir/ir_report.py build/signoff/wcb` | `bbfaae36c31f31908fe3e448488b8c59c96da13dede61efaeb0a0464de1640db` |

`make release` (`signoff run signoff/wcb.toml --release`) on the same
database, views and commit gives `SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`. The GDS and SPEF carry their
time of writing, so a rebuild gives other checksums for those two; the
other six views are byte for byte those that route-15's database gave
after the same ECO.

## RTL freeze

The RTL is frozen at commit bc98323, the RTL of runs `route-15` and
`route-16`. Later RTL changes need a reason from a report, a review or a
failing test. Its floorplan gives the outline below, from which the die
goal's margin is read.

The outline is sized from the synthesized area for 56% starting
utilization (`flow/outline.tcl`, its report in run `route-16`).

| Item | Value |
|---|---|
| Synthesized cells | 53,361, with 10,671 flops and 12 macros |
| Synthesized cell area | 7,732.0 um2, 8,587.7 um2 with the scan flops |
| Macros | 2,677.0 um2 |
| Core | 124.416 x 161.730 um (20,122 um2) |
| Die | 128.736 x 166.050 um (21,377 um2, 0.9% under the goal) |
| Aspect (height to width) | 1.30 for the core, 1.29 for the die |
| Starting utilization | 56.0% by the outline, 56.5% at global placement |

## Hand-off views

`make views` writes the views below into `build/wcb/views` from the final
database, and `make views-check` reads them back. No view is committed;
release 1.3 gives their checksums.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage of the flow in `build/wcb`, redone when the content of its inputs changes |
| `make eco` | repairs on the routed database, keeping every wire where it can: a port register clock leaf more than 40 ps after the mean at SS takes a faster flavour of its buffer, or of its buffer and driver (specification 4.1, step 7); setup and hold misses within the margin take faster (setup) or slower (hold) flavours on their paths; only a miss left over gets sized cells or hold buffers, and only the nets that these change are routed again |
| `make views` | GDS, LEF abstract, netlist, SPEF, constraints per mode and a timing model per corner in `build/wcb/views` |
| `make views-check` | the views read back against the outline, the pin plan, the netlist and the block's own port timing |
| `make clock-report` | clock insertion, skew, port-register spread, clock slew and macro clock lead at SS, TT and FF, against the specification's tree targets |
| `make sources`, `macro-libs` | the IR check's bump feed points, and the macros' Liberty without power tables |
| `make image`, `image-final` | pictures of the placed and the routed design |
| `make bench` | the bench runs through `signoff` |
| `make model` | both protocol models with rumur (outside CI) |
| `make signoff` | every stage to GDS, the ECO stage, the views, the whole sign-off and the project's own checks |
| `make release` | the sign-off's release bars on the database and views that `make signoff` built |
| `make ci` | what CI runs |

`make signoff` ran from a clean checkout of commit ea73f82 with 8 threads
(run `route-16`, on an AMD EPYC machine of 15 cores) in 207 minutes: 4 to
the floorplan, 11 to place, 16 for the clock tree, 29 for global routing
and its repair, 89 for detailed routing, 27 for the final step, the ECO
stage and the views, 21 for the sign-off command and 11 for the project's
own checks, with a peak of 25.5 GB in detailed routing. `make release`
then took 22 minutes.

## The project's own checks

The checks that the sign-off command does not make are short scripts of the
project's own, listed below with their result on the final database of run
`route-16`, run by `make signoff` after its sign-off: 7 passed, 0 failed.
Each was seen to fail on a bad input, as the last column says.

| Check | Script | Result on route-16 | Seen to fail on |
|---|---|---|---|
| Floorplan and scan targets (utilization, outline, macros, keep-outs, pins, chains, layers) | `flow/check_floorplan.tcl` | passes: utilization 56.5%, 12 macros, 2040 pins on their edges, 10,671 scan flops on nine chains | a pin moved to the wrong edge (`tests/cases/pin_wrong_edge`, in CI) |
| SLVT share at most 35% of cells | `flow/check_vt_share.tcl` | 13.3% of 71,425 cells | a copy with every RVT cell swapped to SLVT (`tests/cases/slvt_heavy`, in CI) |
| No control output unknown after reset (Icarus, four-state) | `tests/xprop/run.sh` | passes, 2,087 cycles | the same run with the reset never asserted (`+skip_reset`) |
| Scan shift through every chain | `tests/scan/run_scan_shift.sh` | 9 of 9 chains on the routed netlist | a placed netlist with one chain cut, in a temporary copy |
| Static drop per rail at 1.25 times the workload's power, SRAM share marked as an estimate | `tests/ir/ir_report.py` | 1.49% VDD, 1.43% VSS at 85.15 mW (1.25 times 68.12 mW) | hand-written cases with a rail over the limit, a missing rail, a short line, a missing figure, a whole-run average, another run's activity, other feed points and no macro power (`tests/ir/run_fails.sh`, in CI) |
| Clock tree targets at SS, TT and FF: port-register spread, macro clock lead, clock-pin slew | `flow/clock_report.tcl` (`make clock-report`) | passes at all three corners, figures in the table of targets | the routed database of run route-1, which missed all three (run cts-5) |
| Views read back: outline, pins by edge and layer, model ports and arcs against the netlist, constraints per mode | `tests/views/run.sh` (`make views-check`) | 6 of 6: abstract, layout, models at SS and FF, constraints of both modes | twelve bad views, such as a shrunk outline, a moved pin and a shifted arc (`tests/views/cases/run.sh`, in CI) |

Two generators serve the sign-off configuration. `flow/bump_sources.tcl`
writes the IR check's feed points (`signoff/wcb.sources.toml`, committed,
regenerated by `make sources`) and fails when a net has no M9 stripe under a
pad. `flow/macro_liberty.py` writes the run-time copies of the register-file
Liberty without the kit's placeholder power tables (`make macro-libs`), since
the limits give each macro 2 mW, and fails on a file with no power groups.

The design is flat, so the flat timing of the sign-off command is the
sign-off timing, and no separate hierarchy timing script is needed.

## Diagnostics and trials outside the flow

The scripts below are called by no make target and not by CI. Each runs at
the commit given, the last that changed it, which is the state of the
flow that its run record quotes. The flow's stages and file names have
changed since, and none of them has been run on route-16's database.

| Script | Use | Commit | Runs |
|---|---|---|---|
| `flow/clock_groups.tcl`, `flow/clock_groups.py` | setup, hold, clock-pin slew and the clock arrival of the port register groups on a database from the tree stage on | 392d29c | `grt-3` to `grt-5`, `grt-7`, `route-4`, `eco-8`, `drt-3` |
| `flow/trial_port_retap.tcl` | port-register leaves moved to other tree nets in measured rounds on a global route database, the trial behind specification 4.1, step 6 | efe83b3 | `grt-6` |
| `flow/correlate.tcl` | the global route estimate's slack against the sign-off extraction, path by path | 3bbbd6c | `correlation-1` |
| `flow/drc_bins.py`, `flow/drc_net_classes.py` | a router report counted by type, layer, 10 um tile and net class | 8dbd8ab | `drt-1` |
| `flow/drt_first_passes.tcl` | detailed route of the global route database to the end of the second pass, or of the first with `DR_END_ITER=0`, and the router's report | 87d54db | `drt-1`, `drt-2`, `eco-8` |
| `flow/drc_near.py` | a report's violations next to scan-enable pins, grid vias and rails, against random points | 87d54db | `drt-2` |
| `flow/trial_grid_regen.tcl`, `flow/trial_grid_ir.tcl` | the power grid built again with other rail-to-strap vias, and the drop of two grids compared | 87d54db | `drt-2` |
| `flow/scan_enable_share.py` | the scan enable tree's share of wire and pins on a placed database | f7a5e4e | `drt-2` |

The four counters in Python exit 1 on an input that they cannot read.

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table and a record of each run that decided something |
