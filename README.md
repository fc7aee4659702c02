# lidar_seg

lidar_seg segments the range images of four 256-channel rotating lidar heads
into objects for a truck perception ASIC. Each return is classified as ground
or object, object returns are joined into components by a streaming
union-find with a 512-label pool, and every component leaves as a 128-bit
descriptor once it has been quiet for T columns. A label word goes out for
every return. The block takes one return per cycle at 118 MHz on IHP SG13G2,
holds eight kit SRAMs and is hardened flat for AEC-Q100 Grade 1.

![routed lidar_seg](runs/img/routed.png)

**Release 1.4: commit c68522c, signed off.** At NEIGHBOR_DIRS 4 every
previous-column label that needs one read is now read at stage 7, whatever
the left neighbour and both diagonals hold. Each beat leaves its left and
high-diagonal labels resolved for the head's next beat, so a head that sends
its rows in order reads only its high diagonal (specification, Union-find).
In `make diag`'s run triple, where every return of a column meets three
labels of one component on the left and both diagonals, the column now
stalls only for forced emitter slots and every label word comes within 14
cycles, as at NEIGHBOR_DIRS 2. The new logic elaborates away at
NEIGHBOR_DIRS 2, the setting that is laid out: yosys proves union_find at 2
equivalent to release 1.3's, and synthesis gives release 1.3's database byte
for byte, so the layout, the views and every sign-off figure are release
1.3's. Run r22 (`runs/r22_release_1_4_closure_run.rst`) ran `make signoff
NUM_CORES=12` from a clean clone of c68522c in one piece, 16:42 to 19:12 on 2026-12-28.
Sign-off ended `SIGNOFF PASS lidar_seg: 31 passed; not applicable: frozen,
levels, faults`, and the run `19 passed, 0 failed`. In the same clone,
`signoff run --record` and `signoff run --release` both gave SIGNOFF PASS,
and `make views` left the committed views unchanged.

| release 1.4 target | limit | release 1.4 (r22, `make diag`) | release 1.3 (r21, `make diag`) |
|---|---|---|---|
| sign-off, with the lock in | SIGNOFF PASS | PASS, and `--release` PASS | PASS |
| own checks and `-bad` cases | all pass | all pass | all pass |
| NEIGHBOR_DIRS 4, three labels on the left and both diagonals (triple) | forced emitter slots only, label words within 14 cycles | ret_ready low 3 cycles of 16 allowed, words within 14 | low 99 of 21, words up to 20 |
| throughput at NEIGHBOR_DIRS 4 against 2 | not lower | 0.9994 against 0.9982 | 0.9994 against 0.9982 |
| layout at NEIGHBOR_DIRS 2 | | r21's, every database equal by sha1 | |

Release 1.3 (commit 43d5a27, run r21) made a flush wait for the label words
of earlier beats, made every net into a clock gate a clock trunk, and read
clock slew at each corner on its own parasitics; its records are
`runs/r19_release_1_3_first_run.rst` to
`runs/r21_release_1_3_closure_run.rst`. Release 1.2 (commit 5017da8, run r18) lowered the block's power from 58.8
to 29.5 mW with clock gates chosen by measured enable activity (76 over
3,970 flops) and a planned clock tree; its records are
`runs/r16_release_1_2_first_run.rst` to
`runs/r18_release_1_2_closure_run.rst`. Release 1.1 (commit 589552a, run
r15) was the first with every trunk on Metal4 and Metal5. Release 1.0
(commit d6600be, run r12) passed sign-off but not the trunk report (275 of
681 trunk nets with wire on Metal2/3 off their pins). Each stays buildable
from its commit; release 1.4 supersedes them for hand-off.

## Targets and results

Figures are release 1.4's, from run r22: `make signoff NUM_CORES=12` in a
clean clone of commit c68522c, its sign-off report and own checks, where no
other run is named. r22 built release 1.3's layout (run r21) again byte for
byte, so every figure is also release 1.3's. Release 1.2's figure (run r18)
stands beside a target where release 1.3 changed it. Runs r21, r18, r15,
r12 and r10 are the same command at 43d5a27 (release 1.3), 5017da8 (release
1.2), 589552a (release 1.1), d6600be (release 1.0) and 834439f.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner setup, extracted | 8.47 ns, WNS at least 0 | WNS +0.154 ns (u_emitter/emit_free_label[5] to u_uf/free_label[0]); release 1.2 +0.153 ns | r22, r18 |
| hold, all corners and modes | at least 0 | +0.073 ns at fast, +0.112 at typical, +0.141 at slow, both modes; release 1.2 +0.063 ns at fast | r22, r18 |
| throughput, reference workload | at least 0.8 returns per cycle | 0.998; at NEIGHBOR_DIRS 4 0.9994 (`make diag`) | bench, test=workload; CI |
| label latency | at most 14 cycles | 12 | bench, test=latency |
| hand-off views | LEF and Liberty rebuilt equal the committed ones | views of r20's final layout, committed at 43d5a27, rebuilt byte for byte by r21 and r22 (sign-off's `rebuilt`); the models agree with the flat layout within 0.020 ns per pin at every corner (`make handoff-pair`, largest gap 0.0124 ns) | r20, r21, r22 |
| closure run | one `make signoff` from a clean clone, in one piece | commit c68522c, 2 h 29 min on 12 threads: `SIGNOFF PASS lidar_seg: 31 passed; not applicable: frozen, levels, faults`, then `19 passed, 0 failed` over sign-off and the own checks | r22 |
| release | `signoff run --release` | `SIGNOFF PASS lidar_seg: 31 passed; not applicable: frozen, levels, faults` | r22 (release 1.4), r21 (1.3), r18 (1.2), r15 (1.1), r12 (1.0) |
| size | about 32,000 cells (plan), ceiling 64,000 | 47,997 logic cells, 664,724 um2, buffers apart; 63,598 placed cells in all | r22 |
| outline (area target from the freeze) | 1.5:1, 52% at the first floorplan; die at most 3,131,000 um2 | core 2,127.36 x 1,398.60 um (1.501), die 2,167.68 x 1,443.96 um (3,130,043 um2), 52.26% at r04; later releases keep the die | r04, r09 |
| utilization after routing | | 60.5% (cells, buffers, diodes and macros); cell area 908,046 um2, macros 893,358 um2 | r22 |
| routing | no overflow, no DRC | global route overflow 0; detailed route 0 violations; sign-off's routing check clean, 3,359,957 um, 444,008 vias | r22 |
| transition 1.0 ns data | at every corner | pass at every corner, both modes (sign-off's electrical check) | r22 |
| clock transition 0.4 ns | every clock-tree pin | sign-off's clock checks pass (133 ps worst); `make clock-slew` reads every clock-tree pin at slow, typical and fast in both modes, each corner on its own parasitics (max RC at slow, nominal at typical, min RC at fast): 9,842 pins, worst 0.220, 0.146 and 0.104 ns. Release 1.2's check read slow and fast on nominal parasitics (0.199 ns) | r22, r18 |
| clock trunks on Metal4/5 at double width | trunk report | PASS, 456 trunk nets (every net from the pin to the last buffer level, through the clock gates), 0 faults, no other net within the rule's 0.42 um; the trunks and their antenna diodes are routed in a session of their own and held as fixed wiring through detailed routing and both ECO rounds. Release 1.2 counted 436, without the nets into clock gates | r22, r18 |
| static IR drop | 2.5% per rail | 0.062% (0.75 mV); release 1.2 0.067% | r22, r18 |
| power | at most 42 mW, clock at most 12 mW (sign-off, typical) | 29.31 mW on the workload at typical (clock 6.78 mW); own analysis 23.94 mW at slow (125 C), 29.05 at typical, 35.76 at fast. Release 1.2: 29.45 mW (clock 6.84 mW) | r22, r18 |
| scan | 8 chains in clk, 1 in ring_clk | scan-shift simulation through all 9 chains passes (6,077 scan flops) | r22 |
| floorplan and pin targets | stacks, fences, MX/R0, pin sides and order, Metal5 clock pins | check_floorplan.py 146 of 146 | r22 |
| equivalence, crossings, antennas, grid, structure | clean | pass | r22 |
| coverage | 90% of lines and branches | pass (99.4% lines, 98.5% branches) | CI, r22 |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20; the control survivor is killed by `make drain-order`. Release 1.2's RTL: 28 of 30, 20 of 20 | CI, r22, r18 |
| LVS | clean | pass (the SRAMs are black boxes) | r22 |
| DRC (kit deck) | clean | pass; the deck's extra rule sets are not run (see Sign-off command) | r22 |

NEIGHBOR_DIRS is 2: every larger value adds cells (run r01), so 2 is the
setting nearest the planned size, and the planned size is corrected to the
measured count. Two mutants survive that no legal input can reach at
NEIGHBOR_DIRS 2: the third merge-list entry (at most two merges follow a
parent read) and the clear of the find_error sticky bit (no port can corrupt
the parent table). The sign-off draw's control set has one more survivor,
the back end's idle flag (`u_uf.be_idle`) stuck at 1, which lets a flush or
update start while beats are still in the back end. None of the sign-off
testbench runs shows its effect, and the own test `make drain-order` kills it.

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
throughput check with diagonal neighbours (`make diag`: the testbench built at
NEIGHBOR_DIRS 4 must take the reference workload as fast as at 2, a column
that joins thirteen pieces may stall only as the specification's Stalls list
allows, a column whose returns meet three labels on the left and both
diagonals must stall only for forced emitter slots and present every label
word within 14 cycles, and no worse than at 2, and runs ahead_merge and
both_copies must pass: in the first a label read ahead for the next beat has
its root merged first, in the second a return reads two merged children of
different roots in the two parent copies in one cycle),
the flush order check (`make drain-order`: the
testbench runs the generated case drain, in which flushes arrive while a full
object queue holds beats in the back end, and must find those beats counted
and their label words taken before the first flush descriptor, and `make
drain-order-bad` passes only if the run fails with the back end's idle flag
stuck at 1), the power-up check (`make power-on`: the testbench's twelve
runs with every register, memory word and latch that no reset sets starting
at 1, where sign-off's bench starts them at 0, and `make power-on-bad`
passes only if the status word shows find_error set after reset when the
sticky bit has no reset), `make both-copies-bad` (run both_copies must fail,
from state at 0 and at 1, when the copy-1 parent select is left undriven),
the
flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections), the
floorplan and scan target check on the placed design together with its
bad-input case, and `signoff run --early` on the placed database. It ends
with a line `N passed, N failed`.

Other targets: `make synth`, `make place` (through detailed placement with
timing reports at the slow and fast corners), `make cts`, `make grt`,
`make route`, `make final` (fill, final database and GDS), `make picture`,
`make early`, `make check-floorplan`, `make check-final` and `make
ring-timing` (the ring update times of the specification, Ring timing, from
an RTL simulation over drifting clock phase). `make eco` runs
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

Release 1.4 is commit c68522c, built by run r22
(`runs/r22_release_1_4_closure_run.rst`: `make signoff`, which runs `make
handoff`, then `signoff run signoff/lidar_seg.toml --release` in the same
folder), and its views are those in `views/`: run r20's, which r21 and r22
rebuilt byte for byte. Release 1.4 changes only logic that elaborates away
at NEIGHBOR_DIRS 2, so its layout is release 1.3's (commit 43d5a27, run
r21), built again from synthesis on, and no ECO or metal patch belongs to
either. Releases 1.2 (commit 5017da8, run r18) and 1.1 (commit 589552a, run
r15) keep the views of their own commits. Release 1.0 (commit d6600be, run
r12) is superseded: its trunk report fails.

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
the slew at every clock-tree pin at slow, typical and fast in both modes
(`make clock-slew`, limit 0.4 ns) and the insertion delay at the port
registers (`make port-clocks`, a report), the timing models against the flat
layout (`make handoff-pair`) and power at the slow, typical and fast corners
on the toggle counts of a gate-level simulation of the reference workload
(`make power-corners`, the project's own OpenSTA analysis; sign-off gives
power at typical only). The clock-slew and port-clocks checks extract the
layout themselves, with the kit's rules and via resistances, and scale the
capacitance as sign-off does, up for max RC at slow and down for min RC at
fast, so that each corner is read on its own parasitics. Each own check has a `-bad` target that plants
a fault and passes only if the check fails on it, and so does the reading of
the abstract's antenna areas (`make handoff-read-bad`). These checks also need
Icarus Verilog (`iverilog`, `vvp`).

Times of run r22 (`make signoff NUM_CORES=12` from a clean clone, with a
CI run on 3 threads beside placement to global routing and the record run
beside the own checks): 2 h 29 min in all, of which placement 14 min, the
clock tree 12 min, global routing with its repair 13 min, the trunk pass
3.5 min, detailed routing 20 min, the two ECO rounds with the base and ECO
reports 52 min, the hand-off views 19 min, sign-off 11.5 min and the own
checks 21 min. Run r21 took 2 h 44 min on the same machine. Release 1.2's run r18 took 3 h 42 min on another machine.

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
