# lidar_seg

lidar_seg segments the range images of four 256-channel rotating lidar heads
into objects for a truck perception ASIC. Each return is classified as ground
or object, object returns are joined into components by a streaming
union-find with a 512-label pool, and every component leaves as a 128-bit
descriptor once it has been quiet for T columns. A label word goes out for
every return. The block takes one return per cycle at 118 MHz on IHP SG13G2,
holds eight kit SRAMs and is hardened flat for AEC-Q100 Grade 1.

![placed lidar_seg](runs/img/placed.png)

**Status: not signed off.** The RTL, testbench and constraints are complete
and the design is placed at full size with slow-corner setup within 0.07 ns.
Clock trees, routing, GDS and the whole sign-off run are the next stage of
work. Every open item is listed in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/` (see the run table there) on the RTL
of commit 4a40dba and later commits that touched no RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner setup (placed, ideal clocks) | 8.47 ns; trial netlist within 0.42 ns | WNS -0.061 ns, TNS -0.158 ns | r04 |
| hold at the fast corner | met after the clock tree | -0.187 ns before hold repair (SRAM inputs) | r04 |
| throughput, reference workload | at least 0.8 returns per cycle | 0.998 | bench, test=workload |
| label latency | at most 14 cycles | 12 | bench, test=latency |
| size | about 32,000 cells (plan), ceiling 64,000 | 47,525 logic cells and 4,037 buffers at NEIGHBOR_DIRS 2 | r04 |
| outline | 1.5:1, 52% at the first floorplan | 2,127.4 x 1,398.6 um core (1.501), 52.26% | r04 |
| scan | 8 chains in clk, 1 in ring_clk | 8 of 740 to 746 flops, 1 of 115 | r04 |
| floorplan and pin targets | stacks, fences, MX/R0, pin sides and order, Metal5 clock pins | check_floorplan.py 146 passed, 0 failed | r04 |
| constraints | every limit of the specification | signoff --early: lock, sdc, constrained, exceptions pass | CI |
| coverage | 90% of lines and branches | 99.4% lines, 98.3% branches | CI |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | CI |
| transition 1.0 ns data, 0.4 ns clock | after routing | not measured yet | -- |
| clock trunks on Metal4/5 at double width | trunk report | no clock tree yet | -- |
| static IR drop | 2.5% per rail | not measured yet | -- |
| DRC, LVS | clean | no GDS yet | -- |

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
timing reports at the slow and fast corners), `make early`,
`make check-floorplan`.
