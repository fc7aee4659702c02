r10: make signoff from a clean clone, in one piece
==================================================

Commands: ``git clone`` of commit 834439f into an empty folder, the
configuration's neighbour folder present for the lock comparison, then
``make signoff NUM_CORES=12``. Trunk trials on 4 threads shared the machine
for most of the run. Start 11:41, end 15:51: 4 h 10 min (``/usr/bin/time``:
4:09:32). New against r09: the global-route repair with sign-off's Metal5
capacitance and a 0.25 ns setup margin (22fa13c), and the ECO's far-load
buffers (ae158b7); both ran for the first time in a whole flow here.

Stage times
-----------

======================================== ========
stage                                    time
======================================== ========
synthesis                                1.5 min
floorplan, macros, taps, grid            1 min
global placement, resizing, detailed     29 min
clock tree with its repairs              16 min
global route with the repair hook        19 min
detailed route with antenna repair       51 min
final report and GDS (base)              6 min
sign-off parasitics, base layout         1 min
ECO round 1                              35 min
ECO round 1 final report and GDS         6 min
sign-off parasitics, round 1 layout      1 min
ECO round 2                              32 min
ECO round 2 final report, GDS, picture   7 min
hand-off views                           7 min
sign-off                                 22 min
own checks and their faults              21 min
======================================== ========

Closure by round
----------------

Figures of the ECO log's lines: ``before`` is sign-off's parasitics of the
layout that the round reads, with the flow's libraries; the last row is
sign-off itself. Round 1's changes include two buffers on one net with far
loads.

============================================= =========== =========== ==========
layout                                        setup (ns)  hold (ns)   slew pins
============================================= =========== =========== ==========
base, routed (r09: -0.097 / +0.035 / 79)      -0.114      -0.017      0
ECO round 1 (64 added, 33 changed)            -0.004      +0.047      30
ECO round 2 (6 added, 8 changed)              next row
sign-off, final layout                        +0.088      +0.066      0
============================================= =========== =========== ==========

The base layout already had no slew pin at sign-off, against 79 in r09: the
Metal5 capacitance at global route brought the estimate of the long Metal5
nets to the extraction. The first round's own buffers then left 30, which
the second round read from its parasitics and repaired.

Sign-off
--------

``SIGNOFF FAIL lidar_seg (not signed off): 28 passed; failed: electrical,
rebuilt; open: record; not applicable: frozen, levels, faults``

- electrical: 19 of 20 items passed. The one failure is the pending row
  itself: nothing failed under it any more, so it was removed.
- rebuilt: the committed Liberty views were r09's; the views of this
  layout were committed after the run (``make views``; the LEF is
  unchanged).
- record: no ``runs/signoff.csv`` yet; recorded from this layout after the
  run.

Main figures (sign-off's report): setup +0.088 ns at slow, hold +0.066 ns
at fast, both modes; 63,808 placed cells, cell area 965,950 um2, macros
893,358 um2, utilization 62.5%; wire 3,526,453 um, 443,593 vias, router
and deck DRC 0; IR drop 0.124% (1.49 mV); power 58.87 mW on the workload at
typical (clock 27.62 mW); clock slew 124 ps, skew 0.364 ns, port skew
0.183 ns.

Ten worst setup endpoints at slow, func mode, all in the union-find unit's
stage 11 (``u_uf/s11_state[3]`` to the candidate and held-label registers),
the path that recurs since r06:

========================== ========= ==========================
endpoint                   slack ns  startpoint
========================== ========= ==========================
u_uf/cand_error[1]         +0.088    u_uf/s11_state[3]
u_uf/cand_error[0]         +0.095    u_uf/s11_state[3]
u_uf/held_label[8]         +0.096    u_uf/s11_state[3]
u_uf/held_label[11]        +0.108    u_uf/s11_state[3]
u_uf/held_label[1]         +0.108    u_uf/s11_state[3]
u_uf/cand_compress[0]      +0.111    u_uf/s11_state[3]
u_uf/held_label[10]        +0.111    u_uf/s11_state[3]
u_uf/held_label[3]         +0.120    u_uf/s11_state[3]
u_uf/held_label[14]        +0.123    u_uf/s11_state[3]
u_uf/cand_done[0]          +0.123    u_uf/s11_state[3]
========================== ========= ==========================

All ten are within 0.13 ns. On this path the ECO's setup repair, with its
margin, brought the endpoints to the slack above; nothing beyond that was
tried on it in this run. The emitter's scan_group to found_label path of
r09 no longer appears among the ten.

Own checks
----------

============== =====================================================================
check          result
============== =====================================================================
targets        check_floorplan 146 passed, 0 failed
scan-shift     pass, all nine chains
xcheck         pass
trunk-report   FAIL, 681 trunk nets, 275 failed, 556 faults
clock-slew     PASS at every mode and corner, 10,316 pins, 0.156 ns worst (slow)
port-clocks    clk 213 port registers, 1.870 to 2.042 ns at slow (mean 1.902),
               0.868 to 0.936 ns at fast; ring_clk 53, mean 0.904 and 0.399 ns
handoff-read   pass
-bad targets   each own check failed on its planted fault (5 of 5)
============== =====================================================================

``make signoff`` ended ``12 passed, 2 failed`` (sign-off and the trunk
report). The trunk report's fourth try is run r11.

After the run
-------------

Commit 4070bab holds the views that this run built and drops the
electrical and record rows. On this build, in the run's folder:

================================================ ==========================================================
command, commit                                  verdict
================================================ ==========================================================
``signoff run ... --record`` at 4070bab          ``SIGNOFF PASS lidar_seg: 30 passed; not applicable:
                                                 frozen, levels, faults, record``
``signoff run`` at 2e25011 (with the record)     ``SIGNOFF PASS lidar_seg: 31 passed; not applicable:
                                                 frozen, levels, faults``
================================================ ==========================================================

Both ran on 12 threads beside other runs, about 25 min each. The layout
is that of 834439f's flow; 4070bab and 2e25011 change only the views, the
pending list and the record, so a clean build of 2e25011 gives the same
flow. That clean build was not run. The trunk report, one of the project's
own checks, still fails on this layout.
