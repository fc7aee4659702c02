r12: release 1.0, make signoff from a clean clone
=================================================

Commands: ``git clone`` of commit d6600be (the release commit) into an empty
folder, the configuration's neighbour folder present for the lock
comparison, then ``make signoff NUM_CORES=12`` (which runs ``make handoff``
before sign-off), then ``signoff run signoff/lidar_seg.toml --release -j 12``
on the same build. Trunk trials on 3 threads shared the machine throughout.
``make signoff`` ran 17:26 to 21:12: 3 h 46 min (``/usr/bin/time``: 3:46:03).
The flow of d6600be equals that of 834439f (run r10).

Stage times
-----------

Ends of each stage from the dates of its results.

======================================== ========
stage                                    time
======================================== ========
synthesis                                1.5 min
floorplan, macros, taps, grid            1 min
global placement, resizing, detailed     20 min
clock tree with its repairs              11 min
global route with the repair hook        18 min
detailed route with antenna repair       52 min
final report and GDS (base)              6 min
sign-off parasitics, base layout         1 min
ECO round 1                              29 min
ECO round 1 final report and GDS         7 min
sign-off parasitics, round 1 layout      1 min
ECO round 2                              30 min
ECO round 2 final report, GDS, picture   7 min
hand-off views                           7 min
sign-off                                 22 min
own checks and their faults              12 min
======================================== ========

Sign-off
--------

================================================ ==========================================================
command                                          verdict
================================================ ==========================================================
``make signoff`` (its sign-off step)             ``SIGNOFF PASS lidar_seg: 31 passed; not applicable:
                                                 frozen, levels, faults``
``signoff run ... --release`` (22 min)           ``SIGNOFF PASS lidar_seg: 31 passed; not applicable:
                                                 frozen, levels, faults``
================================================ ==========================================================

The release run also printed that the kit deck's extra rule sets were not
run, since this is a release of over 10,000 cells. The layout is r10's to
the figure: sign-off's report gives the same setup slack (+0.088 ns at
slow), hold slack (+0.066 ns at fast, +0.159 ns at slow), 63,808 placed
cells, cell area 965,950 um2, macros 893,358 um2, utilization 62.5%, wire
3,526,453 um, 443,593 vias, router and deck DRC 0, IR drop 1.49 mV (0.124%),
power 58.87 mW on the workload at typical (clock 27.62 mW), clock slew 124
ps, skew 0.364 ns and port skew 0.183 ns. The hand-off LEF and the three
Liberty views built here are byte for byte the committed ones (``cmp``), and
the record check passed on all 18 figures.

Own checks
----------

============== =====================================================================
check          result
============== =====================================================================
targets        check_floorplan 146 passed, 0 failed (final layout)
scan-shift     pass, all nine chains
xcheck         pass
trunk-report   FAIL, 681 trunk nets, 275 failed, 556 faults
clock-slew     pass at every mode and corner, 10,316 pins, 0.156 ns worst (slow)
port-clocks    clk 213 port registers, 1.870 to 2.042 ns at slow (mean 1.902),
               0.868 to 0.936 ns at fast; ring_clk 53, mean 0.904 and 0.399 ns
handoff-read   pass: LEF 261 pins (2 inputs on Metal5, 67 inputs and 163 outputs on
               Metal4, 17 inputs and 10 outputs on Metal3, supplies on TopMetal1),
               obstructions on Metal1 to Metal5 over the die; each Liberty view
               86 input and 173 output pin bits, 55 hold, 56 setup and 153
               clock-to-output arcs, related to clk and ring_clk
-bad targets   each own check failed on its planted fault (5 of 5)
============== =====================================================================

``make signoff`` ended ``13 passed, 1 failed`` (the trunk report). In the
same clone afterwards, ``make check-floorplan`` passed 146 of 146 on the
placed design and ``make early`` ended ``SIGNOFF PARTIAL lidar_seg (not
signed off): 4 passed; not applicable: placement``, the early run's
verdict. ``make views`` was not run there: the views that it would copy are
the committed ones (``cmp`` above).

Views built
-----------

``make handoff`` wrote into build/handoff: ``lidar_seg.gds``;
``lidar_seg.lef``; ``liberty/lidar_seg_{slow,typ,fast}.lib``;
``netlist/lidar_seg.v`` and ``netlist/lidar_seg.pg.v``;
``spef/lidar_seg_{slow,typ,fast}.spef``; ``sdc/func.sdc``,
``sdc/scan_shift.sdc`` and the six effective SDCs by mode and corner;
``grade/grade.{mk,py,tcl}``; ``trunk_report.txt``; and
``signoff_folder.txt``, which names the sign-off folder that the layout and
parasitics come from. The LEF and Liberty views are committed in
``views/``.

What the release is
-------------------

Release 1.0 is commit d6600be. It is not a signed-off hand-off: sign-off
passes, but the project's trunk report, one of the hand-off criteria of the
requirements, fails on 275 of 681 trunk nets, after four tries (records
r07, r08, r09, r11). The trunk flow that followed (the hold of r11 with the
router's patches and spacing obstructions, trials t9 and t10 in the r11
record) came after this run and is not in this release.
