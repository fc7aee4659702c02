r15: closure run, release 1.1
=============================

Commands: ``git clone`` of commit 589552a into an empty folder, with the
configuration's neighbour folder present for the lock comparison, then
``make signoff NUM_CORES=12`` from 10:43 to 15:01 on 2026-12-26 (4 h 18 min),
in one piece with no commit pulled in. Trial t16 (RSZ-0074, 3 threads) shared
the machine until about 12:40, the record run below started beside the
last own checks, and a CI run shared the machine with the record and
release runs. The flow of 589552a is that of b0b25e0, the last fix of run
r14; later commits change records and documents only.

Verdict lines:

================================================ ==========================================================
command                                          verdict
================================================ ==========================================================
``make signoff``, its sign-off step (24 min)     SIGNOFF PASS lidar_seg: 31 passed; not applicable:
                                                 frozen, levels, faults
``make signoff``, the whole                      ``17 passed, 0 failed``
``signoff run ... --record -j 8``, same build,   SIGNOFF PASS lidar_seg: 30 passed; not applicable:
own folder (30 min, beside the own checks)       frozen, levels, faults, record
``signoff run ... --release -j 10``, same build, SIGNOFF PASS lidar_seg: 31 passed; not applicable:
own folder (26 min), after the record            frozen, levels, faults
================================================ ==========================================================

The record run wrote its 16 figures to ``runs/signoff.csv``, committed as
they came; the release run's record check passed on them (18 of 18 items),
its ``rebuilt`` on 7 of 7, and it printed that the kit deck's extra rule
sets are not run for a release of over 10,000 cells.

The layout is r14's final one. The logs of placement, the tree, global
route and the trunk pass equal r14's but for paths and times, both ECO rounds wrote the same ``eco.txt`` figures, and
the LEF and the six Liberty views built here equal the committed ones byte
for byte (``cmp``, and sign-off's ``rebuilt``).

Stage times
-----------

Ends of each stage from the dates of its logs.

======================================== ========
stage                                    time
======================================== ========
synthesis                                2 min
floorplan, macros, taps, grid            1 min
global placement, resizing, detailed     28 min
clock tree with its repairs              15 min
global route with its repair             19 min
trunk pass, own session                  7 min
detailed route with antenna repair       42 min
final report and GDS (base)              6 min
ECO round 1 with its parasitics, report  39 min
ECO round 2, final report, GDS, picture  23 min
hand-off views                           31 min
sign-off                                 24 min
own checks and their faults              20 min
======================================== ========

ECO rounds
----------

Round 1 (``eco1/eco.txt``): before setup -0.098 ns, hold -0.004 ns, no slew
pin; 66 cells added, 10 resized or moved; 2,303 signal nets cleared and
routed again, 681 trunks held (100,248 um). Round 2 (``eco/eco.txt``):
before setup -0.195 ns (TNS -4.3 ns), 39 slew pins; the first setup repair
met RSZ-0074 and ran again with the parasitics source at placement, as the
ECO script of b0b25e0 does; pass 1 setup +0.102 ns, hold +0.050 ns, 0 slew
pins; 4 cells added, 5 resized or moved; after the round the flow's own
extraction reads setup +0.195 ns and hold +0.051 ns. The cause of RSZ-0074
was found by trial t16 (r14 record): the incremental global route holds no
routes on a routed layout. Its fix is not in this flow.

Sign-off
--------

============================= ================ ================
figure                        r12 (rel. 1.0)   r15 (rel. 1.1)
============================= ================ ================
setup, slow                   +0.088 ns        +0.021 ns
hold, fast                    +0.066 ns        +0.066 ns
hold, slow                    +0.159 ns        +0.160 ns
placed cells                  63,808           63,789
cell area                     965,950 um2      965,702 um2
utilization                   62.49%           62.48%
wire                          3,526,453 um     3,524,545 um
vias                          443,593          443,605
router and deck DRC           0                0
IR drop                       0.124%           0.124% (1.49 mV)
power, workload at typical    58.87 mW         58.84 mW
clock power                   27.62 mW         27.59 mW
clock slew (sign-off)         124 ps           130 ps
clock skew                    0.364 ns         0.360 ns
port skew                     0.183 ns         0.182 ns
trunk report                  FAIL, 556 faults PASS, 0 faults
============================= ================ ================

Setup and hold hold at every corner in both modes. The ten worst setup
endpoints at slow, func mode (OpenSTA on sign-off's export and parasitics
with sign-off's libraries, ``report_checks -group_path_count 12
-endpoint_path_count 1``), all in the union-find unit's stage 11:

========================== ========= ==========================
endpoint                   slack ns  startpoint
========================== ========= ==========================
u_uf/cand_error[1]         +0.021    u_uf/s11_state[3]
u_uf/held_label[8]         +0.036    u_uf/s11_state[3]
u_uf/cand_error[0]         +0.040    u_uf/s11_state[3]
u_uf/find_address[6]       +0.043    u_uf/s11_state[3]
u_uf/held_label[1]         +0.047    u_uf/s11_state[3]
u_uf/held_label[11]        +0.048    u_uf/s11_state[3]
u_uf/held_label[10]        +0.051    u_uf/s11_state[3]
u_uf/held_label[3]         +0.056    u_uf/s11_state[3]
u_uf/cand_compress[0]      +0.058    u_uf/s11_state[3]
u_uf/held_label[14]        +0.063    u_uf/s11_state[3]
========================== ========= ==========================

The eleventh is the emitter's ``u_emitter/scan_group[1]`` to
``u_emitter/found`` at +0.064 ns. Both paths recur since r06 and every one
of the ten is within 0.1 ns. What was tried on them: the ECO's setup repair
with its margin in both rounds (the only repair that reaches them on the
routed layout), and, on the emitter path, nothing beyond it. Why the union-find
path is thinner than in r10 (+0.088 ns) and r13 (+0.127 ns) was not
analysed; this round repaired after RSZ-0074 with placement estimates for
the nets it changed, and the round of trial t16, which needs no such
fallback, was not taken to sign-off. An RTL change on stage 11 was not tried: the RTL is frozen and no
report, review or test calls for one while the path is met.

Own checks
----------

=================== ===================================================================
check               result
=================== ===================================================================
handoff-read        pass: each Liberty view 86 input and 173 output pin bits, 55 hold,
                    56 setup, 153 clock-to-output arcs, clk and ring_clk
handoff-pair        PASS at slow, typ and fast, 417 pin slacks each; largest gap 0.0161
                    ns of hold at slow on ``ret_data[36]`` (0.0109 typ, 0.0077 fast)
targets             check_floorplan 146 passed, 0 failed (final layout)
scan-shift          PASS, 9 chains of 746 x 7, 740 and 115 flops, 6,077 scan flops
xcheck              PASS, control outputs known 1,934 core and 410 ring cycles after
                    reset
trunk-report        PASS, 681 trunk nets, 0 failed, 0 faults, 0 pairs under the rule
clock-slew          PASS at every corner and mode, 10,316 pins, 0.161 ns worst (slow)
port-clocks         clk 213 port registers, 1.875 to 2.048 ns at slow (mean 1.906),
                    0.872 to 0.940 ns at fast (mean 0.884); ring_clk 53, mean 0.905
                    and 0.400 ns
-bad targets        each own check failed on its planted fault (7 of 7)
=================== ===================================================================

Not run or not covered
----------------------

The kit deck's extra DRC rule sets (left out by the configuration, as in
every run since r06), LVS inside the SRAMs, a timed capture mode, power at
the slow and fast corners and the port-clocks report at typical. The
RSZ-0074 fix of trial t16 changes every ECO round and needs a whole run of
its own, so it was left out of this one.
