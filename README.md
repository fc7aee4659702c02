# lidar_seg

lidar_seg segments the range images of four 256-channel rotating lidar heads
into objects for a truck perception ASIC. Each return is classified as ground
or object, object returns are joined into components by a streaming
union-find with a 512-label pool, and every component leaves as a 128-bit
descriptor once it has been quiet for T columns. A label word goes out for
every return. The block takes one return per cycle at 118 MHz on IHP SG13G2,
holds eight kit SRAMs and is hardened flat for AEC-Q100 Grade 1.

![routed lidar_seg](runs/img/routed.png)

**Release 1.0: commit d6600be. Not handed off as closed.** The RTL is
frozen at commit 4a40dba, and the block is routed to GDS at full size. Run
r12 built release 1.0 with `make signoff` from a clean clone of d6600be in
one piece (3 h 46 min on 12 threads): global routing with a repair on its
own parasitics, two ECO rounds against sign-off's parasitics, the hand-off
views, sign-off and the project's own checks. Sign-off ended
`SIGNOFF PASS lidar_seg: 31 passed; not applicable: frozen, levels, faults`,
and `signoff run signoff/lidar_seg.toml --release` on the same build ended
with the same line. Setup and hold are met at every corner in both modes
(slow setup +0.088 ns, hold +0.066 ns at fast) and no pin is over a slew
limit. The layout equals r10's to the figure, and the views it built equal
the committed ones byte for byte.

One of the requirements' hand-off criteria is not met by release 1.0: the
project's clock trunk report fails on its layout, with 275 of the 681 trunk
nets carrying short pieces of wire on Metal2/3 near their pins (556
faults). On run r14's final layout (below) it passes, so the pending list
no longer carries it.

After the release, run r13 (`runs/r13_trunk_hold_whole_run.rst`) ran the
trunk hold of the fifth try as a whole `make signoff`: the hold kept the
trunks through detailed routing and both ECO rounds and sign-off's routing
check passed, but the trunk pass, run inside the global-routing session,
left 408 faults. HEAD runs the pass in a session of its own. Run r14
(`runs/r14_trunk_pass_session_views.rst`) ran that as a whole `make
signoff` from a clean clone of bec65d8: on its final layout the trunk
report passes, 681 trunk nets with 0 faults and no other net within the
rule's spacing, and sign-off's routing check passes. Its second ECO round
stopped on a resizer error (RSZ-0074) and was run again with fixes to the
ECO script. Its last run, at b0b25e0, sets the resizer's parasitics
source to placement when it meets that error. On that layout sign-off's
slack, electrical, clock and routing checks pass (setup +0.021 ns at slow,
hold +0.066 ns at fast), and its views are the committed ones. r14 was not
one run in one piece, and the rest of sign-off did not run on the last
round's layout, so the block is not signed off at HEAD: a whole `make
signoff` from a clean clone of HEAD is the closure run still to come.

## Targets and results

Figures come from the runs in `runs/` on the RTL of commit 4a40dba (no RTL
commit since). Run r10 is `make signoff NUM_CORES=12` in a clean clone of
commit 834439f, and run r12, release 1.0, the same at commit d6600be, whose
flow equals 834439f's: r12's sign-off report gives every r10 figure below
unchanged.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner setup, extracted | 8.47 ns, WNS at least 0 | WNS +0.088 ns (u_uf/s11_state[3] to u_uf/cand_error[1]) | r10, r12 |
| hold, all corners and modes | at least 0 | +0.066 ns at fast, +0.159 ns at slow, both modes | r10, r12 |
| throughput, reference workload | at least 0.8 returns per cycle | 0.998 | bench, test=workload |
| label latency | at most 14 cycles | 12 | bench, test=latency |
| hand-off views | LEF and Liberty rebuilt equal the committed ones | release 1.0: views of the r10 layout, rebuilt byte for byte by r12. HEAD: views of r14's final layout (second ECO round of b0b25e0), built by `make handoff` at b0b25e0; the models agree with the flat layout within 0.020 ns per pin at every corner (`make handoff-pair`) | r10, r12, r14 |
| release | `signoff run --release` | `SIGNOFF PASS lidar_seg: 31 passed; not applicable: frozen, levels, faults` | r12 |
| size | about 32,000 cells (plan), ceiling 64,000 | 47,525 logic cells, 661,403 um2, buffers apart; 63,808 placed cells in all | r04, r10, r12 |
| outline (area target from the freeze) | 1.5:1, 52% at the first floorplan; die at most 3,131,000 um2 | core 2,127.36 x 1,398.60 um (1.501), die 2,167.68 x 1,443.96 um (3,130,043 um2), 52.26% | r04, r09 |
| utilization after routing | | 62.5% (cells, buffers, diodes and macros); cell area 965,950 um2, macros 893,358 um2 | r10, r12 |
| routing | no overflow, no DRC | global route overflow 0; detailed route 0 violations; sign-off's routing check clean, 3,526,453 um | r10, r12 |
| transition 1.0 ns data | at every corner | pass at every corner, both modes (sign-off's electrical check) | r10, r12 |
| clock transition 0.4 ns | every clock-tree pin | sign-off's clock checks pass (124 ps worst); clock-slew check passes (0.156 ns at slow) | r10, r12 |
| clock trunks on Metal4/5 at double width | trunk report | r14 (trunk pass in a session of its own, held through both ECO rounds): PASS, 681 trunk nets, 0 faults, 0 close pairs. Release 1.0: all 681 trunk nets on the double-width rule; 275 have wire on Metal2/3 off their pins (556 faults). Held trunks: 0 faults through both ECO rounds, but routing check failed (r11); with patches and spacing obstructions, whole run: routing check passes and the trunks stay as the trunk pass left them, but that pass, in the global-routing session, left 408 faults on 222 nets (r13); the pass in a session of its own: 0 faults after the trunk pass and after the held signal route (t12, t13, t14b) | r10, r11, r12, r13, t14b, r14 |
| static IR drop | 2.5% per rail | 0.124% (1.49 mV) | r10, r12 |
| power | | 58.9 mW on the workload at typical (clock 27.6 mW) | r10, r12 |
| scan | 8 chains in clk, 1 in ring_clk | scan-shift simulation through all 9 chains passes | r10, r12 |
| floorplan and pin targets | stacks, fences, MX/R0, pin sides and order, Metal5 clock pins | check_floorplan.py 146 of 146 | r10, r12 |
| equivalence, crossings, antennas, grid, structure | clean | pass | r10, r12 |
| coverage | 90% of lines and branches | pass (99.4% lines, 98.5% branches) | CI, r10, r12 |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI, r10, r12 |
| LVS | clean | pass (the SRAMs are black boxes) | r10, r12 |
| DRC (kit deck) | clean | pass; the deck's extra rule sets are not run (see Sign-off command) | r10, r12 |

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

Release 1.0 is commit d6600be, built by run r12 (`runs/r12_release_1_0.rst`:
`make signoff`, which runs `make handoff`, then `signoff run
signoff/lidar_seg.toml --release`, both `SIGNOFF PASS`). It is not a closed
hand-off: the trunk report fails, as above.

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
(`make port-clocks`, a report) and the timing models against the flat
layout (`make handoff-pair`). Each own check has a `-bad` target that plants
a fault and passes only if the check fails on it, and so does the reading of
the abstract's antenna areas (`make handoff-read-bad`). These checks also need
Icarus Verilog (`iverilog`, `vvp`).

Times of run r12 (`make signoff NUM_CORES=12` from a clean clone, trials on
3 threads beside it): 3 h 46 min in all, of which placement 20 min, the
clock tree 11 min, global routing with its repair 18 min, detailed routing
52 min, the ECO rounds 29 and 30 min with 6 to 7 min of final report each,
hand-off views 7 min, sign-off 22 min and the own checks 12 min. Run r10,
with trials on 4 threads beside it, took 4 h 10 min, and run r13, with the
trunk pass and hold, 3 h 50 min. The timing models of HEAD's `make handoff`
took 15 to 16 min a corner in run r14, three corners side by side on 12
threads each.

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
