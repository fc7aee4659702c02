r20: release 1.3 candidate
==========================

Run r20 is ``make signoff NUM_CORES=12`` in r19's folder, brought to commit
409bcb1 by ``git pull``, from 03:22 to 05:23 on 2026-12-28. The databases from global
routing on were removed first, so the run rebuilt global routing, the trunk
pass with its new diode jogs, detailed routing, both ECO rounds, the hand-off
views, sign-off and the own checks. Synthesis, floorplan, placement and the
clock tree are r19's, whose inputs 409bcb1 leaves unchanged. The candidate
commit also carries 16fe2ec, a check in the trunk rules that stops where a
trunk net reaches an SRAM clock pin; it only reads the database, and r19's
tree passes it. After the run,
``make views`` copied the views and ``signoff run --record`` wrote
``runs/signoff.csv`` in a folder of its own; both are the release 1.3
candidate.

Verdict lines:

======================================= ==========================================================
command                                 verdict
======================================= ==========================================================
``make signoff``, its sign-off step     SIGNOFF FAIL lidar_seg (not signed off): 29 passed;
                                        failed: rebuilt, record; not applicable: frozen,
                                        levels, faults
``make signoff``, the whole             ``18 passed, 1 failed`` (sign-off)
``signoff run ... --record -j 6``,      SIGNOFF PASS lidar_seg: 30 passed; not applicable:
after ``make views``, own folder        frozen, levels, faults, record
======================================= ==========================================================

``rebuilt`` and ``record`` held release 1.2's views and figures (wire
length 3.36e+06 um against 3.4486e+06). The antenna check, which failed in
r19, passed. The trunk pass logged::

    trunk routing: 0 violations left by the trunk pass
    trunk diodes: clknet_6_26__leaf_clk_regs: jog at trunk_diode_172 would pass
    clknet_0_u_ingest\/first_clock, not drawn
    trunk diodes: 8 Metal4 jogs drawn, 0 trunk nets with antenna violations left

The ECO rounds held all 456 trunks (97,564 um) as fixed wiring. Round 1 began
at setup -0.193 ns (TNS -0.4 ns), hold +0.006 ns, added 77 cells and resized
or moved 27; round 2 began at setup -0.074 ns, hold +0.034 ns and 23 slew
pins, added 7 and resized or moved 12.

Figures
-------

Sign-off's report of the final layout, against r19 and release 1.2 (r18):

================================= ================ ================ ================
figure                            r18 (rel. 1.2)   r19              r20
================================= ================ ================ ================
power, workload at typical        29.45 mW         29.31 mW         29.31 mW
clock power                       6.84 mW          6.78 mW          6.78 mW
sequential / combinational        13.77 / 5.80 mW  13.78 / 5.71 mW  13.78 / 5.71 mW
SRAMs                             3.04 mW          3.04 mW          3.04 mW
setup, slow                       +0.153 ns        +0.175 ns        +0.154 ns
setup, typical / fast             +2.107 / +2.923  +2.149 / +2.953  +2.151 / +2.954
hold, fast                        +0.063 ns        +0.073 ns        +0.073 ns
hold, typical / slow              +0.120 / +0.200  +0.112 / +0.141  +0.112 / +0.141
scan shift setup, slow            +16.905 ns       +16.920 ns       +16.950 ns
clock insertion, clk, slow        2.034 ns         1.972 ns         1.973 ns
clock insertion, ring_clk, slow   0.850 ns         0.818 ns         0.818 ns
clock skew                        0.441 ns         0.458 ns         0.461 ns
port skew                         0.267 ns         0.233 ns         0.233 ns
clock slew (sign-off)             129 ps           134 ps           133 ps
synthesis cells                   51,625           52,089           52,089
placed cells                      63,163           63,591           63,598
cell area                         906,271 um2      907,998 um2      908,046 um2
utilization                       60.49%           60.54%           60.54%
wire                              3,448,627 um     3,359,469 um     3,359,957 um
vias                              439,833          444,010          444,008
IR drop                           0.067%           0.062%           0.062% (0.75 mV)
router and deck DRC               0                0                0
antenna                           pass             2 nets           pass
timed endpoints                   37,529           37,529           37,529
================================= ================ ================ ================

The worst setup path at slow runs from ``u_emitter/emit_free_label[5]`` to
``u_uf/free_label[0]`` (+0.154 ns), and the worst hold at fast is the ring's
status toggle synchronizer, ``u_ring/u_toggle_sync/stage2`` to ``q``
(+0.073 ns).

Own checks
----------

=================== ===================================================================
check               result
=================== ===================================================================
handoff-read        pass
handoff-pair        PASS at slow, typ and fast; largest gap 0.0124 ns (``obj_ready``,
                    slow)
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

Every ``-bad`` target failed on its planted fault. The trunk report's bad
case lowered ``delaynet_8_clk``, a net into a clock gate with no buffer on
it, besides the ``ring_clk`` trunk, and failed on both.

Stage times
-----------

======================================== ==================================
stage                                    time
======================================== ==================================
global route with its repair             10 min
trunk pass with the diode jogs           3 min
detailed route with antenna repair       19 min
final report and GDS (base)              4.5 min
ECO round 1 with its parasitics, report  19 min
ECO round 2, final report, GDS, picture  14 min
hand-off views                           17 min
sign-off                                 12 min
own checks and their faults              10.5 min
whole run, from global routing           2 h 1 min
======================================== ==================================

The layout picture is ``runs/img/routed.png``, which run r21 wrote again
equal.

Not run or not covered
----------------------

The closure run, one ``make signoff`` from a clean clone of the candidate
commit, and ``signoff run --release`` have not run. The ECO stage routes a
trunk with a touched pin again without the diode jogs; no trunk was touched
in either round here, and sign-off's antenna check would show such a case.
The kit deck's extra DRC rule sets, LVS inside the SRAMs and a timed capture
mode are not run, as in every run since r06.
