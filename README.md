# lidar_seg

lidar_seg segments the range images of four 256-channel rotating lidar heads
into objects for a truck perception ASIC. Each return is classified as ground
or object, object returns are joined into components by a streaming
union-find with a 512-label pool, and every component leaves as a 128-bit
descriptor once it has been quiet for T columns. A label word goes out for
every return. The block takes one return per cycle at 118 MHz on IHP SG13G2,
holds eight kit SRAMs and is hardened flat for AEC-Q100 Grade 1.

![routed lidar_seg](runs/img/routed.png)

**Release 1.1: commit 589552a, signed off.** Its RTL is that of commit
4a40dba, and the block is routed to GDS at full size. Run r15
(`runs/r15_closure_run.rst`) ran `make signoff NUM_CORES=12` from a clean
clone of 589552a in one piece, 10:43 to 15:01 on 2026-12-26: global
routing with a repair on its own parasitics, the clock trunks routed in a
session of their own and held as fixed wiring, two ECO rounds against
sign-off's parasitics, the hand-off views, sign-off and the project's own
checks. Sign-off ended `SIGNOFF PASS lidar_seg: 31 passed; not applicable:
frozen, levels, faults`, every own check passed and every `-bad` target
failed on its planted fault. Setup and hold are met at every corner in both
modes (slow setup +0.021 ns, hold +0.066 ns at fast), no pin is over a slew
limit, the trunk report passes with 0 faults on 681 trunk nets, and the
views built equal the committed ones byte for byte.

**Release 1.2, candidate: power.** The RTL now gates the register groups
that hold for most cycles on the reference workload, chosen by their
measured enable activity (run t19: 76 clock gates over 3,970 flops, against
50 over 2,250), and the clock tree is planned rather than stock (run t18:
sg13g2_buf_2 leaves, sg13g2_buf_8 branches, no dummy loads), with the clock
gates balanced to the free registers after the tree (run t21). The ECO
rounds load the global routes after their incremental start, which removed
RSZ-0074 (trial t16), and the floorplan holds release 1.1's die. Run r16
(`runs/r16_release_1_2_first_run.rst`), the first whole `make signoff` of
this RTL and tree, failed sign-off on the antenna ratio of 12 clock trunk
nets, on three gated clock roots over the fanout limit of 8 and on one net
at 1.014 ns of slew. The flow now puts antenna diodes on the trunks, splits
clock nets over 8 loads and repairs slew with a margin in the ECO rounds
(commits 60adabe, f4f2f14 and 0addfe0). Run r17
(`runs/r17_release_1_2_fixes.rst`), that flow from r16's placement, passed
every check of sign-off but `rebuilt` and `record`, which held release
1.1's files, and every own check with its `-bad` case. Its views and
sign-off record are committed as the release candidate (8d7c63d). A clean
clone of it rebuilt r17's databases byte for byte up to the first ECO
round's repair before it was stopped (dry run d18, in the r17 record). Release 1.2 is not
signed off until one `make signoff` from a clean clone of the candidate
passes in one piece; that run has not been made, so release 1.1 stays the
signed-off release, and the table under Targets and results is its own
where no other run is named.

| release 1.2 target | limit | r17 | r16 | release 1.1 (r15) |
|---|---|---|---|---|
| power on the workload, typical (sign-off) | at most 42 mW | 29.45 mW | 29.38 mW | 58.84 mW |
| clock power (sign-off) | at most 12 mW | 6.84 mW | 6.77 mW | 27.59 mW |
| setup, slow | at least +0.021 ns | +0.153 ns | +0.195 ns | +0.021 ns |
| hold, every corner and mode | at least 0 | +0.063 ns (fast) | +0.064 ns | +0.066 ns |
| sign-off | SIGNOFF PASS | all checks but `rebuilt` and `record` (release 1.1's files); with r17's views and record in place, `--record` gave SIGNOFF PASS (30 passed) | antenna, electrical failed | PASS |
| own checks and `-bad` cases | all pass | all pass | all pass | all pass |
| trunk report | 0 faults | 436 trunk nets, 0 faults | 428, 0 | 681, 0 |
| slew pins (sign-off's electrical) | 0 | 0 (worst 0.877 ns) | 9 | 0 |
| clock slew (own check, 0.4 ns) | every clock pin | 0.199 ns worst | 0.328 ns | 0.161 ns |
| die and pins | unchanged | unchanged (check_floorplan 146 of 146) | unchanged | |
| bench | 0.8 returns per cycle, latency 14 | 0.9982, 12 | same | same |
| own power analysis, slow / typical / fast | report | 24.04 / 29.18 / 35.92 mW | 23.98 / 29.11 / 35.84 mW | 47.47 / 58.69 / 72.69 mW (t17) |

Release 1.0 (commit d6600be, run r12) passed sign-off but not the trunk
report (275 of 681 trunk nets with wire on Metal2/3 off their pins). Runs
r13 and r14 brought the trunk pass and hold that fixed it; r14's second ECO
round needed a workaround for a resizer error (RSZ-0074), whose cause was
found afterwards (trial t16 in the r14 record).

## Targets and results

Figures come from the runs in `runs/` on release 1.1's RTL (commit 4a40dba),
where no other run is named. Run r15, release 1.1, is `make signoff NUM_CORES=12` in a
clean clone of commit 589552a; its figures are sign-off's report and the own
checks of that run. Runs r10 and r12 (release 1.0) are the same command at
834439f and d6600be.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner setup, extracted | 8.47 ns, WNS at least 0 | WNS +0.021 ns (u_uf/s11_state[3] to u_uf/cand_error[1]); release 1.0 +0.088 ns | r15 |
| hold, all corners and modes | at least 0 | +0.066 ns at fast, +0.160 ns at slow, both modes | r15 |
| throughput, reference workload | at least 0.8 returns per cycle | 0.998 | bench, test=workload |
| label latency | at most 14 cycles | 12 | bench, test=latency |
| hand-off views | LEF and Liberty rebuilt equal the committed ones | views of r14's final layout, committed at 589552a, rebuilt byte for byte by r15 (sign-off's `rebuilt`); the models agree with the flat layout within 0.020 ns per pin at every corner (`make handoff-pair`) | r14, r15 |
| closure run | one `make signoff` from a clean clone, in one piece | commit 589552a, 4 h 18 min on 12 threads: `SIGNOFF PASS lidar_seg: 31 passed; not applicable: frozen, levels, faults`, then `17 passed, 0 failed` over sign-off and the own checks | r15 |
| release | `signoff run --release` | `SIGNOFF PASS lidar_seg: 31 passed; not applicable: frozen, levels, faults` | r15 (release 1.1), r12 (1.0) |
| size | about 32,000 cells (plan), ceiling 64,000 | 47,525 logic cells, 661,403 um2, buffers apart; 63,789 placed cells in all | r04, r15 |
| outline (area target from the freeze) | 1.5:1, 52% at the first floorplan; die at most 3,131,000 um2 | core 2,127.36 x 1,398.60 um (1.501), die 2,167.68 x 1,443.96 um (3,130,043 um2), 52.26% | r04, r09 |
| utilization after routing | | 62.5% (cells, buffers, diodes and macros); cell area 965,702 um2, macros 893,358 um2 | r15 |
| routing | no overflow, no DRC | global route overflow 0; detailed route 0 violations; sign-off's routing check clean, 3,524,545 um | r15 |
| transition 1.0 ns data | at every corner | pass at every corner, both modes (sign-off's electrical check) | r15 |
| clock transition 0.4 ns | every clock-tree pin | sign-off's clock checks pass (130 ps worst); clock-slew check passes at every corner and mode (10,316 pins, 0.161 ns at slow) | r15 |
| clock trunks on Metal4/5 at double width | trunk report | PASS, 681 trunk nets, 0 faults, no other net within the rule's 0.42 um; the trunks are routed in a session of their own and held as fixed wiring through detailed routing and both ECO rounds. Release 1.0: 275 of 681 trunk nets with wire on Metal2/3 off their pins (556 faults); the tries that followed are in r11, r13 and r14 | r15 |
| static IR drop | 2.5% per rail | 0.124% (1.49 mV) | r15 |
| power | release 1.2: at most 42 mW, clock at most 12 mW (sign-off, typical) | release 1.1: 58.8 mW on the workload at typical (clock 27.6 mW); own analysis 47.47 mW at slow (125 C), 58.69 at typical, 72.69 at fast. Release 1.2's candidate, not yet signed off: 29.45 mW (clock 6.84 mW); own analysis 24.04, 29.18 and 35.92 mW | r15, t17, r17 |
| scan | 8 chains in clk, 1 in ring_clk | scan-shift simulation through all 9 chains passes (6,077 scan flops) | r15 |
| floorplan and pin targets | stacks, fences, MX/R0, pin sides and order, Metal5 clock pins | check_floorplan.py 146 of 146 | r15 |
| equivalence, crossings, antennas, grid, structure | clean | pass | r15 |
| coverage | 90% of lines and branches | pass (99.4% lines, 98.5% branches) | CI, r15 |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI, r15 |
| LVS | clean | pass (the SRAMs are black boxes) | r15 |
| DRC (kit deck) | clean | pass; the deck's extra rule sets are not run (see Sign-off command) | r15 |

NEIGHBOR_DIRS is 2: every larger value adds cells (run r01), so 2 is the
setting nearest the planned size, and the planned size is corrected to the
measured count. Two mutants survive that no legal input can reach at
NEIGHBOR_DIRS 2: the third merge-list entry (at most two merges follow a
parent read) and the clear of the find_error sticky bit (no port can corrupt
the parent table).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `lidar_seg` |
| `tb/` | self-checking testbench, runs selected by `+test=NAME` |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expectations for each run, floorplan check cases |
| `flow/` | grade setup, SDC by mode, OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `views/` | hand-off LEF and Liberty of the final layout, written by `make views` |

## Tools

The project needs the machine's tools as installed: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout, Python 3 with
pytest, and the IHP SG13G2 kit under `$PDK_ROOT`. `.ci/run` installs the
Debian and Python packages and checks that the rest is present.

## Test command

    make ci

This runs the model's own tests, `signoff run signoff/lidar_seg.toml --only
lock,design,bench,mutants` (testbench on the RTL and the mutant draw), the
flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections), the
floorplan and scan target check on the placed design together with its
bad-input case, and `signoff run --early` on the placed database. It ends
with a line `N passed, N failed`.

Other targets: `make synth`, `make place` (through detailed placement with
timing reports at the slow and fast corners), `make cts`, `make grt`,
`make route`, `make final` (fill, final database and GDS), `make picture`,
`make early`, `make check-floorplan` and `make check-final`. `make eco` runs
the ECO stage on the routed database (flow/eco/eco.tcl) in two rounds, the
flow variants `eco1` and `eco`: each repairs against sign-off's parasitics
of the layout before it, in passes that load each new net with a wire
estimate, puts lane cells back into their channels, legalizes the changed
cells only and routes the changed nets again, with the clock trunks that
reach a changed cell; the other trunks are held as fixed wiring (release 1.0's
flow routed every trunk again). The
second round's layout is the final one: the picture, sign-off, the hand-off
views and the own checks read it.

## Hand-off

Release 1.1 is commit 589552a, built by run r15 (`runs/r15_closure_run.rst`:
`make signoff`, which runs `make handoff`, then `signoff run
signoff/lidar_seg.toml --release`), and its views are those of that commit.
The views now in `views/` are the release 1.2 candidate's, built by run r17
(`runs/r17_release_1_2_fixes.rst`), and are not yet signed off. Release 1.0 (commit d6600be, run r12) is superseded: its trunk
report fails.

`make handoff` builds the views of the final layout into `build/handoff`:
GDS, LEF abstract with antenna areas, Liberty at slow, typical and fast in
functional mode (a late and an early model at each, every arc measured on
the flat layout over the clock pin's transition, and setup and hold also
over the data pin's), netlists with and without supply pins, sign-off's
SPEF at each corner, both SDCs with the grade files, and the trunk report.
`make views` copies the LEF and Liberty into `views/`, where they are
committed and where sign-off holds them to the rebuilt ones, and `make
handoff-read` loads them in OpenROAD and OpenSTA. `make handoff-pair` times
every port at each corner flat on the layout and through the built models in
a chip netlist, and fails where a pin's setup or hold slack differs by more
than 0.020 ns. `doc/integration.rst` is written for the chip team.

## Sign-off command

    make signoff

rebuilds from a clean checkout to GDS and through both ECO rounds, builds
the hand-off views, runs `signoff run signoff/lidar_seg.toml` on the final
database and GDS, and then the project's own checks: the floorplan and pin
targets on the final DEF, a scan shift simulation through every chain (`make scan-shift`), a
four-state Icarus simulation in which every control output must be known
after reset (`make xcheck`), the clock trunk report (`make trunk-report`),
the slew at every clock-tree pin at each corner and mode (`make clock-slew`,
limit 0.4 ns) and the insertion delay at the port registers
(`make port-clocks`, a report), the timing models against the flat
layout (`make handoff-pair`) and power at the slow, typical and fast corners
on the toggle counts of a gate-level simulation of the reference workload
(`make power-corners`, the project's own OpenSTA analysis; sign-off gives
power at typical only). Each own check has a `-bad` target that plants
a fault and passes only if the check fails on it, and so does the reading of
the abstract's antenna areas (`make handoff-read-bad`). These checks also need
Icarus Verilog (`iverilog`, `vvp`).

Times of run r15 (`make signoff NUM_CORES=12` from a clean clone, a trial
on 3 threads beside it for the first two hours): 4 h 18 min in all, of
which placement 28 min, the clock tree 15 min, global routing with its
repair 19 min, the trunk pass 7 min, detailed routing 42 min, the ECO rounds
39 and 23 min with their reports, hand-off views 31 min, sign-off 24 min
and the own checks 20 min. Release 1.0's run r12 took 3 h 46 min, with
hand-off views of 7 min before the models were measured over the pins'
transitions.

The sign-off configuration leaves the kit deck's extra DRC rule sets out
(`[decks] extra_rules = false`): they had not ended after 50 minutes on this
die in run r06, and the kit's release of a block over 10,000 cells leaves them
out as well. The command prints this on every run; the main rule set runs in
full. The trunk report also fails a trunk net whose wire is shorter than 90%
of the gaps between its pins, which it first missed on the ECO layout of run
r07 (trunk nets left with vias only). It also measures, on Metal4 and
Metal5, the gap from every trunk shape (segments, via pads and the router's
patches) to every shape of the other signal nets, and fails each pair under
the rule's 0.42 um. The ECO stage writes its database before its own
extraction, since extract_parasitics in this OpenROAD cuts the wires of nets
with a non-default rule in memory (run r08).
