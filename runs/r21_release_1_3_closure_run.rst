r21: release 1.3 closure run
============================

Run r21 is the closure run of release 1.3: ``git clone`` of commit 43d5a27
into an empty folder, with the configuration's neighbour folder present for
the lock comparison, then ``make signoff NUM_CORES=12`` in one piece, from
05:54 to 08:38 on 2026-12-28 (2 h 44 min), with no other job on the
machine until the record run started beside the own checks. Commit 43d5a27
carries the views and ``runs/signoff.csv`` of run r20, the release 1.3
candidate, whose synthesis, floorplan, placement and clock tree were r19's
at 452a751; the commits after it change the trunk pass (409bcb1), add a
check to the trunk rules that only reads the database (16fe2ec), and change
records and documents. After the run, in the same folder, ``signoff run
--record`` and ``signoff run --release`` ran in folders of their own, and
``make views`` copied the views again.

Verdict lines:

================================================ ==========================================================
command                                          verdict
================================================ ==========================================================
``make signoff``, its sign-off step (11.5 min)   SIGNOFF PASS lidar_seg: 31 passed; not applicable:
                                                 frozen, levels, faults
``make signoff``, the whole                      ``19 passed, 0 failed``
``signoff run ... --record -j 8``, same build,   SIGNOFF PASS lidar_seg: 30 passed; not applicable:
own folder (16 min, beside the own checks)       frozen, levels, faults, record
``signoff run ... --release -j 12``, same        SIGNOFF PASS lidar_seg: 31 passed; not applicable:
build, own folder (14 min), after the record     frozen, levels, faults
================================================ ==========================================================

The record run wrote ``runs/signoff.csv`` equal to the committed file, which
run r20's record had written from the same layout, so the clone's working
tree stayed clean. ``make views`` after the release run left the committed
views unchanged as well (``git status`` clean).

Reproducibility
---------------

Every database of the run equals r20's byte for byte (sha1). The stages up
to the clock tree are r19's, which r20 reused, so r21 also shows that the
trunk rules' new check (16fe2ec) leaves the tree as it was:

======================================= ============ ===========================
file                                    sha1, first  against r20
======================================= ============ ===========================
synthesis netlist ``1_2_yosys.v``       9453946b2252 equal (r19's)
``1_synth.odb``                         c6f19cea36b7 equal (r19's)
``2_floorplan.odb``                     449263ddbb3c equal (r19's)
``3_place.odb``                         9d89990e1e2f equal (r19's)
``4_cts.odb``                           d065c97397a9 equal (r19's)
``5_1_grt.odb`` (after the trunk pass)  c5d19ebcca3f equal
``route.guide``                         ed6206f2d1e0 equal
``5_2_route.odb``                       d1970885b044 equal
``6_final.odb``, base                   5a029171091b equal
``eco_pre_route.odb``, round 1          23fb53367486 equal
``6_final.odb``, round 1                54f02437940a equal
``eco_pre_route.odb``, round 2          73fac25f96bf equal
``6_final.odb``, round 2 (final)        8d96cb7afea1 equal
``6_final.v``, round 2                  1c61c2a66cd6 equal
hand-off LEF                            ed6f2c25c40b equal
hand-off Liberty, six files             --           equal
layout picture                          dd6ada5d2827 equal
======================================= ============ ===========================

The GDS files were not compared; they carry the date of writing.

Figures
-------

Every one of sign-off's 93 figures equals r20's, apart from the testbench's
wall time (``rtl_simulation_s``, 16.2 s against 17.7 s). Against release
1.2's closure run r18:

================================= ================ ================
figure                            r18 (rel. 1.2)   r21 (rel. 1.3)
================================= ================ ================
power, workload at typical        29.45 mW         29.31 mW
clock power                       6.84 mW          6.78 mW
sequential / combinational        13.77 / 5.80 mW  13.78 / 5.71 mW
SRAMs                             3.04 mW          3.04 mW
leakage                           0.014 mW         0.014 mW
setup, slow                       +0.153 ns        +0.154 ns
setup, typical / fast             +2.107 / +2.923  +2.151 / +2.954
hold, fast                        +0.063 ns        +0.073 ns
hold, typical / slow              +0.120 / +0.200  +0.112 / +0.141
scan shift setup, slow            +16.905 ns       +16.950 ns
clock insertion, clk, slow        2.034 ns         1.973 ns
clock insertion, ring_clk, slow   0.850 ns         0.818 ns
clock skew                        0.441 ns         0.461 ns
port skew                         0.267 ns         0.233 ns
clock slew (sign-off)             129 ps           133 ps
synthesis cells                   51,625           52,089
logic cells (buffers apart)       47,604           47,997
placed cells                      63,163           63,598
cell area                         906,271 um2      908,046 um2
utilization                       60.49%           60.54%
wire                              3,448,627 um     3,359,957 um
vias                              439,833          444,008
IR drop                           0.067% (0.81 mV) 0.062% (0.75 mV)
router and deck DRC               0                0
antenna                           pass             pass
largest clock fanout              8                8
timed endpoints                   37,529           37,529
================================= ================ ================

The worst setup path at slow runs from ``u_emitter/emit_free_label[5]`` to
``u_uf/free_label[0]`` (+0.154 ns), and the worst hold at fast is the ring's
status toggle synchronizer, ``u_ring/u_toggle_sync/stage2`` to ``q``
(+0.073 ns). The hand-off's own timing of the layout over the kit's cell
library gives -0.046 ns of setup at slow and +0.057 ns of hold at fast
(``build/handoff/logs/timing_func_*.log``); sign-off times over the flow
platform's copy of the library, as in every release. The timer's raw
fanout report counts each trunk diode as a load (16 on
``clkbuf_3_0_0_clk/X``); sign-off's electrical check counts 8.

Own checks
----------

=================== ===================================================================
check               result
=================== ===================================================================
handoff-read        pass
handoff-pair        PASS at slow, typ and fast; largest gap 0.0124 ns of hold at slow
                    on ``obj_ready``, then ``ret_data[42]`` (0.0102)
targets             check_floorplan 146 passed, 0 failed
scan-shift          PASS, 9 chains of 746 x 7, 740 and 115 flops, 6,077 scan flops
xcheck              PASS, control outputs known 1,934 core and 410 ring cycles after
                    reset
trunk-report        PASS, 456 trunk nets, 0 faults, 0 pairs under the rule
clock-slew          PASS at slow, typical and fast in both modes, each on its own
                    parasitics: 9,842 pins, worst 0.220, 0.146 and 0.104 ns
port-clocks         clk 214 port registers: 1.838 to 2.200 ns at slow (mean 1.982),
                    1.137 to 1.334 at typical (mean 1.215), 0.756 to 0.881 at fast
                    (mean 0.813); ring_clk 53: means 0.814, 0.504 and 0.337 ns
power-corners       PASS, 23.94 mW at slow, 29.05 at typical, 35.76 at fast, every pin
                    annotated
=================== ===================================================================

Every ``-bad`` target failed on its planted fault (handoff-read,
handoff-pair, scan-shift, xcheck, trunk-report, clock-slew, port-clocks,
power-corners). The trunk report's bad case lowered ``delaynet_8_clk``, a
net into a clock gate with no buffer on it, and ``ring_clk``, and failed on
both. Each figure equals r20's.

Stage times
-----------

Ends of each stage from the dates of its databases and logs.

======================================== ==================================
stage                                    time
======================================== ==================================
synthesis                                1.5 min
floorplan, macros, taps, grid            0.5 min
global placement, resizing, detailed     11 min
clock tree with its repairs              8 min
global route with its repair             13.5 min
trunk pass with the diode jogs           3 min
detailed route with antenna repair       23 min
final report and GDS (base)              5.5 min
ECO round 1 with its parasitics, report  27 min
ECO round 2, final report, GDS, picture  19.5 min
hand-off views                           17 min
sign-off                                 11.5 min
own checks and their faults              23 min (the record run beside them)
whole run                                2 h 44 min
======================================== ==================================

The floorplan and pin check (``make check-final``) made the base GDS again
(10 s) on its way to the final DEF; the final layout's GDS was up to date.
The layout picture is ``runs/img/routed.png``, equal to r20's.

Not run or not covered
----------------------

The kit deck's extra DRC rule sets, LVS inside the SRAMs and a timed
capture mode are not run, as in every run since r06. The ECO stage routes a
trunk with a touched pin again without the diode jogs; no trunk was touched
in either round, and sign-off's antenna check would show such a case. The
open items of the integration notes stand: the models' hold gap of up to
0.0124 ns on ``obj_ready`` and ``ret_data[42:32]`` at slow and their
extrapolation above 0.4 ns at the clock pins.
