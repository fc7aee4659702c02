# lidar_seg

lidar_seg segments the range images of four 256-channel rotating lidar heads
into objects for a truck perception ASIC. Each return is classified as ground
or object, object returns are joined into components by a streaming
union-find with a 512-label pool, and every component leaves as a 128-bit
descriptor once it has been quiet for T columns. A label word goes out for
every return. The block takes one return per cycle at 118 MHz on IHP SG13G2,
holds eight kit SRAMs and is hardened flat for AEC-Q100 Grade 1.

![routed lidar_seg](runs/img/routed.png)

**Status: not signed off.** The RTL is frozen at commit 4a40dba. The block is
routed to GDS at full size (run r07), and the whole sign-off run and the
project's own checks have been made on that layout. Slow-corner setup misses
by 0.262 ns on 11 endpoints, hold by 0.034 ns on two SRAM data inputs, 357
pins are over the 1.0 ns data slew limit, and 234 of the 681 clock trunk nets
have short pieces of wire on Metal2/3 near their pins. The scripted ECO stage
on the routed database opened the clock trunks in r07, so the signed layout
is the base flow's, without the ECO. Every open item is listed with its
figure in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/` on the RTL of commit 4a40dba (no RTL
commit since). Run r07 is the routed database of commit 4e92935's flow, its
final report written again with the port net names of the committed flow.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner setup, extracted | 8.47 ns, WNS at least 0 | WNS -0.262 ns, 11 endpoints, 0.753 ns in all | r07 |
| hold, all corners and modes | at least 0 | -0.034 ns at slow (func and scan_shift), 2 SRAM data inputs of u_prev1; met at typical and fast | r07 |
| throughput, reference workload | at least 0.8 returns per cycle | 0.998 | bench, test=workload |
| label latency | at most 14 cycles | 12 | bench, test=latency |
| size | about 32,000 cells (plan), ceiling 64,000 | 47,525 logic cells, 661,403 um2, buffers apart | r04, r07 |
| outline (area target from the freeze) | 1.5:1, 52% at the first floorplan | core 2,127.36 x 1,398.60 um (1.501), die 2,167.68 x 1,443.96 um, 52.26% | r04, r06 |
| utilization after routing | | 62% (cells, buffers, diodes and macros) | r07 |
| routing | no overflow, no DRC | global route overflow 0; detailed route 0 violations; sign-off's routing check clean | r07 |
| transition 1.0 ns data | at every corner | 357 pins over at slow (worst 1.958 ns), 2 at typical | r07 |
| clock transition 0.4 ns | every clock-tree pin | sign-off's clock checks pass | r07 |
| clock trunks on Metal4/5 at double width | trunk report | all 681 trunk nets on the double-width rule; 234 have wire on Metal2/3 off their pins (3.2 mm, 0.5 mm of it pin access) | r07, trunk-report |
| static IR drop | 2.5% per rail | passes sign-off's ir check | r07 |
| power | | passes sign-off's power check on the workload | r07 |
| scan | 8 chains in clk, 1 in ring_clk | 7 of 746, 1 of 740, 1 of 115 flops | r07 |
| floorplan and pin targets | stacks, fences, MX/R0, pin sides and order, Metal5 clock pins | see runs/r07 | r07 |
| equivalence, crossings, antennas, grid, structure | clean | pass | r07 |
| coverage | 90% of lines and branches | pass (99.4% lines, 98.3% branches at r04) | CI, r07 |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI, r07 |
| LVS | clean | pass (the SRAMs are black boxes) | r07 |
| DRC (kit deck) | clean | pass; the deck's extra rule sets are not run (see Sign-off command) | r07 |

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |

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
the ECO stage on the routed database (flow/eco/eco.tcl, in the flow variant
`eco`): repairs against sign-off's parasitics of the base layout, in passes
that load each new net with a wire estimate, lane cells back into their
channels, legalization of the changed cells only, and detailed routing of
the changed nets and of the clock trunks. Its layout is the final one: the
picture, sign-off and the own checks read it.

## Sign-off command

    make signoff

rebuilds from a clean checkout to GDS and through the ECO stage (about two
and a half hours on 8 threads, run r08), runs `signoff run
signoff/lidar_seg.toml` on the final database and GDS, and
then the project's own checks: the floorplan and pin targets on the final
DEF, a scan shift simulation through every chain (`make scan-shift`), a
four-state Icarus simulation in which every control output must be known
after reset (`make xcheck`), the clock trunk report (`make trunk-report`),
the slew at every clock-tree pin at each corner and mode (`make clock-slew`,
limit 0.4 ns) and the insertion delay at the port registers
(`make port-clocks`, a report). Each own check has a `-bad` target that plants
a fault and passes only if the check fails on it. These checks also need
Icarus Verilog (`iverilog`, `vvp`).

The sign-off configuration leaves the kit deck's extra DRC rule sets out
(`[decks] extra_rules = false`): they had not ended after 50 minutes on this
die in run r06, and the kit's release of a block over 10,000 cells leaves them
out as well. The command prints this on every run; the main rule set runs in
full. The trunk report also fails a trunk net whose wire is shorter than 90%
of the gaps between its pins, which it first missed on the ECO layout of run
r07 (trunk nets left with vias only). The ECO stage writes its database
before its own extraction, since extract_parasitics in this OpenROAD cuts
the wires of nets with a non-default rule in memory (run r08).
