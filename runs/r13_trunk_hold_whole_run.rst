r13: the trunk hold in a whole make signoff, and the trunk pass's session
=========================================================================

Commands: ``git clone`` of commit 19f6af2 into an empty folder, the
configuration's neighbour folder present for the lock comparison, then
``make signoff NUM_CORES=12``. It ran 22:50 to 02:40, 3 h 50 min. The flow
is release 1.0's with the trunk routing of 208dfac put back and the hold's
two fixes (the router's patches, and obstructions for the rule's spacing on
Metal4/5). Trials of the views and of the trunk pass shared the machine from
23:00 on (2 to 6 threads).

Stage times
-----------

Ends of each stage from the dates of its logs.

======================================== ========
stage                                    time
======================================== ========
synthesis                                1 min
floorplan, macros, taps, grid            1 min
global placement, resizing, detailed     25 min
clock tree with its repairs              12 min
global route, repair hook, trunk pass    23 min
detailed route with antenna repair       49 min
final report and GDS (base)              5 min
ECO round 1 with its final report        33 min
ECO round 2 with its final report        35 min
hand-off views                           6 min
sign-off                                 27 min
own checks and their faults              12 min
======================================== ========

Sign-off
--------

``make signoff`` ended ``SIGNOFF FAIL lidar_seg (not signed off): 30
passed; failed: rebuilt; not applicable: frozen, levels, faults``.
``rebuilt`` compares the committed views with the ones just built. They are
still release 1.0's, from the r10 layout, so the LEF matched and the three
Liberty views did not (177 to 214 entries each, for example ``clk``
capacitance 0.1543 against 0.1605 pF at slow). Every other check passed,
routing (6 of 6), antenna and DRC among them. This is the first whole run
with the trunks held through detailed routing, and the routing check that
failed on r11's layout (139 violations at unheld patches) passed.

============================= ================ ================
figure                        r12 (release)    r13
============================= ================ ================
setup, slow                   +0.088 ns        +0.127 ns
hold, fast                    +0.066 ns        +0.066 ns
hold, slow                    +0.159 ns        +0.158 ns
placed cells                  63,808           63,789
cell area                     965,950 um2      965,709 um2
utilization                   62.5%            62.48%
wire                          3,526,453 um     3,523,495 um
vias                          443,593          443,073
router and deck DRC           0                0
IR drop                       0.124%           0.124%
power, workload at typical    58.87 mW         58.84 mW
clock slew (sign-off)         124 ps           123 ps
clock skew                    0.364 ns         0.361 ns
port skew                     0.183 ns         0.182 ns
============================= ================ ================

The ECO rounds started from setup -0.040 ns and hold -0.008 ns on the base
layout at sign-off's parasitics, and -0.082 ns with 31 slew pins on round
1's. Round 1 added 63 cells and resized or moved 15, round 2 added 2 and
resized or moved 6. Both rounds routed with the trunks held (0 violations,
0 trunk nets cleared).

Own checks
----------

============== =====================================================================
check          result
============== =====================================================================
targets        check_floorplan 146 passed, 0 failed (final layout)
scan-shift     pass, all nine chains
xcheck         pass
trunk-report   FAIL, 681 trunk nets, 222 failed, 408 faults
clock-slew     pass at every mode and corner, 10,316 pins, 0.161 ns worst (slow)
port-clocks    clk 213 port registers, 1.874 to 2.049 ns at slow (mean 1.905),
               0.869 to 0.939 ns at fast; ring_clk 53, mean 0.900 and 0.397 ns
handoff-read   pass (release 1.0's committed views)
-bad targets   each own check failed on its planted fault (5 of 5)
============== =====================================================================

``make signoff`` ended ``12 passed, 2 failed`` (sign-off, for the views,
and the trunk report).

The trunks
----------

The trunk report of commit 5114933, which also measures spacing, was run by
hand on three databases of this run:

================================== ======================================
database                           trunk report
================================== ======================================
after the trunk pass (5_1_grt)     FAIL, 222 failed, 408 faults, 0 close pairs
base layout (6_final of base)      FAIL, 222 failed, 408 faults, 0 close pairs
final layout (6_final of eco)      FAIL, 222 failed, 408 faults, 0 close pairs
================================== ======================================

So the hold did its part. The trunks came out of the signal route, three
antenna rounds and both ECO rounds as they went in, and no other net came
within the rule's 0.42 um of them on Metal4/5. The faults (122 lengths on
Metal2 and 201 on Metal3 away from the pins, 85 pins with more than 1.0 um
of access) were made by the trunk pass itself. The same pass, run by hand on
r10's global-route database for r11 and trial t10, had left none.

The difference is the session. The flow ran the pass at the end of the
global-routing session (flow/route/repair.tcl), while the hand-run pass of
r11 had a session of its own. Both logs show the same guides (15,902) and
the same pin access, and both routers ended with 0 violations.

* Trial t12: r13's global-route database, the trunk nets' wires removed,
  the other nets' guides set aside, and the pass's detailed route in a
  session of its own (12 threads, 6 min). It ended with 0 violations, and
  the trunk report passed with 0 faults.
* Fix, commit 2c2a48c: the grt target runs the pass as
  flow/route/trunk_pass.tcl on 5_1_grt.odb after the stock stage, and stops
  unless the pass ends with 0 violations. The pass no longer runs inside
  the global-routing session.
* Trial t13: ``make grt NUM_CORES=4`` at 2c2a48c from r13's clock-tree
  database (global route 28 min, trunk pass 12 min under load). The pass
  ended ``trunk routing: 0 violations left by the trunk pass``, and the
  trunk report on its database passed: 681 nets, 0 faults, 0 close pairs.
  The hold then counted 21,821 shapes with 6,478 patches and 14,479
  obstructions, the figures of trial t10.

* Trial t14: ``make route NUM_CORES=6`` on t13's database. The signal
  route crawled: 10% of its first iteration in 29 min, where r13's took
  27 s. The pass had set the block's signal layers to Metal4 and Metal5 for
  itself, the block stores them, and the flow's detailed routes read them
  from there. Inside the global-routing session the pass had put them back
  before the database was written; the session of its own dropped that.
  Commit 8269604 records the layers before the pass and sets them again
  after it. t14 was stopped.
* Trial t14b: t13's database with the layers set back as 8269604 does, then
  ``make route NUM_CORES=12`` (35 min). The held signal route went 12,900,
  3,003, 2,634, 8 and 0 violations, as r13's did, and two antenna rounds
  left 0 antenna violations. On that routed base layout the trunk report
  passed: 681 trunk nets, 0 faults, 0 close pairs. ``signoff run --only
  routing`` on it passed 6 of 6 items (417 s); its note says that it holds
  nets with a non-default rule to the LEF's spacing, which is why the trunk
  report measures the rule's. The final report, the ECO rounds, the rest of
  sign-off and the views were not run on it.

Not yet run: a whole ``make signoff`` with the pass in its own session.

Views
-----

After the run, the clone was moved to commit 2c2a48c, and the LEF, the
timing models and the effective SDCs of the r13 layout were built again
with that commit's hand-off scripts (``make -j3`` on those files, 12 min,
the three models side by side). These views are of r13's layout, which the
next run will change, so they are not committed.

* The LEF has antenna areas on its 259 signal pins: metal on 259, cuts on
  233, diffusion on 185 and gate on 60 of the 86 inputs (largest 2.9016 um2,
  ``clk``). ``make handoff-read`` read it and the six models, and
  ``make handoff-read-bad`` failed as it must on the LEF without ``rst_n``'s
  antenna lines.
* With the new views in ``views/`` (not committed), ``signoff run --only
  rebuilt`` passed 7 of 7 items.
* Against the models that r13 itself built (``write_timing_model``'s values,
  clock driving cell included), the measured ones differ as below, in ns.
  Clock to output is compared at the loads next to the constraints' 0.03 and
  0.06 pF.

============================== ================= =================
arc, new less old              slow, median      fast, median
============================== ================= =================
setup (112)                    +0.280            +0.091
hold (110)                     +0.063            +0.020
clock to output, late model    -0.004            -0.024
clock to output, early model   -0.404            -0.172
min clock tree path            -0.146            -0.052
max clock tree path            +0.035            +0.005
============================== ================= =================

So at slow the old models gave the chip 0.28 ns of setup and 0.06 ns of
hold that the block does not have, and an output that changes 0.40 ns
earlier than they said.

Strict antenna deck
-------------------

The kit's antenna deck, made stricter so that it counts no diode on a net
(the edit given in the sign-off command's notes on closing), was run by
klayout on the GDS of release 1.0 (r12): 0 items in 33 min. On r13's GDS
(27 min) it gave 16 items, all on two nets without a diode, each with two
gate shapes (at 1626.3, 1223.4 um and at 885.7, 1053.2 um), flagged by the
cumulative rules from Metal4 up (Ant.b_Metal4 to Ant.b_TopMetal2): ratios of
200.23 and 200.33 against 200. The notes allow a ratio up to 220 to stand,
and the kit's own deck, in sign-off's antenna and DRC checks, passed.
