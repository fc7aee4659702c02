r18: release 1.2 closure run
============================

Run r18 is the closure run of release 1.2: ``git clone`` of commit 5017da8
into an empty folder, with the configuration's neighbour folder present for
the lock comparison, then ``make signoff NUM_CORES=12`` in one piece, from
12:24 to 16:06 on 2026-12-27 (3 h 42 min), with no other job on the
machine until the record run started beside its own checks. The flow inputs and views of 5017da8 are those of 8d7c63d, the
release 1.2 candidate, whose views and ``runs/signoff.csv`` came from run
r17; the commits between them change records and documents only. After the
run, in the same folder, ``signoff run --record`` and ``signoff run
--release`` ran in folders of their own, and ``make views`` copied the
views again.

Verdict lines:

================================================ ==========================================================
command                                          verdict
================================================ ==========================================================
``make signoff``, its sign-off step (20 min)     SIGNOFF PASS lidar_seg: 31 passed; not applicable:
                                                 frozen, levels, faults
``make signoff``, the whole                      ``19 passed, 0 failed``
``signoff run ... --record -j 8``, same build,   SIGNOFF PASS lidar_seg: 30 passed; not applicable:
own folder (22 min, beside the own checks)       frozen, levels, faults, record
``signoff run ... --release -j 8``, same build,  SIGNOFF PASS lidar_seg: 31 passed; not applicable:
own folder (20 min), after the record            frozen, levels, faults
================================================ ==========================================================

The record run wrote ``runs/signoff.csv`` equal to the committed file, which
run r17's record had written from the same layout, so the clone's working
tree stayed clean. ``make views`` after the release run left the committed
views unchanged as well (``git status`` clean).

Reproducibility
---------------

Every database of the run equals r17's byte for byte (sha1), as in dry run
d18 up to the first ECO round:

======================================= ============ ===========================
file                                    sha1, first  against r17
======================================= ============ ===========================
synthesis netlist ``1_2_yosys.v``       921a42ad2e88 equal
``1_synth.odb``                         d1b1bd515886 equal
``2_floorplan.odb``                     62970c445c5b equal
``3_place.odb``                         7ae19e633c81 equal
``4_cts.odb``                           be12997b9642 equal
``5_1_grt.odb`` (after the trunk pass)  a3702d2681e8 equal
``route.guide``                         aa453b964643 equal
``5_2_route.odb``                       0592d1d27ffa equal
``6_final.odb``, base                   895646012a77 equal
``eco_pre_route.odb``, round 1          0ae08dbf2c28 equal
``6_final.odb``, round 1                7b8fe9a9d4f3 equal
``eco_pre_route.odb``, round 2          acf05dcbfb74 equal
``6_final.odb``, round 2 (final)        f3ef31ce0aa8 equal
``6_final.v``, round 2                  ad27676feb67 equal
hand-off LEF                            f960bda70dd7 equal
hand-off Liberty, six files             --           equal
GDS, base, each round and hand-off      --           equal but for the time
                                                     stamps of the library and
                                                     cell records
======================================= ============ ===========================

The GDS files were compared record by record with the BGNLIB and BGNSTR
records, which carry the date of writing, left out. The ECO rounds' log
lines match r17's: round 1 began at setup -0.305 ns (TNS -3.8 ns), hold
-0.005 ns and added 62 cells and resized or moved 27; round 2 began at
setup 0.000 ns, hold +0.049 ns and 9 slew pins, and added 4 and resized or
moved 7. Both held the 436 trunks (99,696 um) as fixed wiring.

Figures
-------

Sign-off's report of the final layout, against r17's report of the same
layout and release 1.1's closure run r15:

Every one of sign-off's 93 figures equals r17's, apart from the testbench's
wall time (``rtl_simulation_s``, 21.5 s against 20.9 s).

================================= ================ ================
figure                            r15 (rel. 1.1)   r18 (rel. 1.2)
================================= ================ ================
power, workload at typical        58.84 mW         29.45 mW
clock power                       27.59 mW         6.84 mW
sequential / combinational        22.2 / 5.9 mW    13.77 / 5.80 mW
SRAMs                             3.2 mW           3.04 mW
leakage                           --               0.014 mW
setup, slow                       +0.021 ns        +0.153 ns
setup, typical / fast             --               +2.107 / +2.923 ns
hold, fast                        +0.066 ns        +0.063 ns
hold, slow / typical              +0.160 ns / --   +0.200 / +0.120 ns
scan shift setup, slow            --               +16.905 ns
clock insertion, clk, slow        1.970 ns         2.034 ns
clock insertion, ring_clk, slow   --               0.850 ns
clock skew                        0.360 ns         0.441 ns
port skew                         0.182 ns         0.267 ns
clock slew (sign-off)             130 ps           129 ps
synthesis cells                   --               51,625
placed cells                      63,789           63,163
cell area                         965,702 um2      906,271 um2
utilization                       62.48%           60.49%
wire                              3,524,545 um     3,448,627 um
vias                              --               439,833
IR drop                           0.124%           0.067% (0.81 mV)
router and deck DRC               0                0
timed endpoints                   --               37,529
================================= ================ ================

A dash marks a figure that r15's record does not give. The worst setup path at slow runs from ``u_uf/s11_state[3]`` to
``u_uf/cand_drop[1]`` (+0.153 ns), and the worst hold at fast is the core
reset synchronizer's first to second stage (+0.063 ns). The hand-off's own
timing of the layout over the kit's cell library gives +0.018 ns of setup
at slow and +0.132 ns of hold (``build/handoff/logs/timing_func_slow.log``),
as for r17.

Own checks
----------

=================== ===================================================================
check               result
=================== ===================================================================
handoff-read        pass
handoff-pair        PASS at slow, typ and fast, 417 pin slacks each; largest gap 0.0128
                    ns of hold at slow on ``ret_data[34]``
targets             check_floorplan 146 passed, 0 failed
scan-shift          PASS, 9 chains of 746 x 7, 740 and 115 flops, 6,077 scan flops
xcheck              PASS, control outputs known 1,934 core and 410 ring cycles after
                    reset
trunk-report        PASS, 436 trunk nets, 0 faults, 0 pairs under the rule
clock-slew          PASS at every corner and mode, 9,945 pins, 0.199 ns worst (slow),
                    0.116 ns at fast
port-clocks         clk 213 port registers: 1.845 to 2.131 ns at slow (mean 2.021),
                    1.171 to 1.333 at typical (mean 1.276), 0.806 to 0.932 at fast
                    (mean 0.879); ring_clk 53: means 0.828, 0.523 and 0.356 ns
power-corners       PASS, 24.04 mW at slow, 29.18 at typical, 35.92 at fast, every pin
                    annotated
=================== ===================================================================

Every ``-bad`` target failed on its planted fault (handoff-read, handoff-pair,
scan-shift, xcheck, trunk-report, clock-slew, port-clocks, power-corners).
Each figure equals r17's.

Own power analysis by corner (``make power-corners``, the project's OpenSTA
analysis, not sign-off's figure):

============ ======= ======= ========== ============= ======= =======
corner (mW)  total   clock   sequential combinational SRAMs   leakage
============ ======= ======= ========== ============= ======= =======
slow 125 C   24.04   5.38    11.38      4.77          2.52    0.064
typical      29.18   6.63    13.73      5.80          3.02    0.014
fast -40 C   35.92   8.07    16.82      7.02          4.01    0.032
============ ======= ======= ========== ============= ======= =======

Stage times
-----------

Ends of each stage from the dates of its databases and logs.

======================================== ==================================
stage                                    time
======================================== ==================================
synthesis                                1.5 min
floorplan, macros, taps, grid            1 min
global placement, resizing, detailed     23.5 min
clock tree with its repairs              17 min
global route with its repair             17 min
trunk pass, own session                  5.5 min
detailed route with antenna repair       36 min
final report and GDS (base)              6 min
ECO round 1 with its parasitics, report  30 min
ECO round 2, final report, GDS, picture  17 min
hand-off views                           22 min
sign-off                                 20 min
own checks and their faults              25 min
whole run                                3 h 42 min
======================================== ==================================

The layout picture is ``runs/img/r18_routed.png``, written by this run
(``make picture``).

Not run or not covered
----------------------

The kit deck's extra DRC rule sets, LVS inside the SRAMs and a timed
capture mode are not run, as in every run since r06. The open items of the
integration notes stand: u_prev0's SRAM clock 0.64 ns ahead of its
registers, 13 clock gates late against the free registers, gated trees of
sg13g2_buf_8 only, the models' hold gap on ``ret_data[34..40]`` at slow and
their extrapolation above 0.4 ns at the clock pins.
