r17: release 1.2 with r16's fixes
=================================

Run r17 takes the flow of 60adabe, which fixes r16's three sign-off
misses, from r16's placement on. It runs as ``make signoff NUM_CORES=12``
in a clone of the working commit, with synthesis, floorplan and placement
copied from r16's clean clone. Those stages' inputs are the same at both
commits, and r16's placement is the one a clean clone builds. So this run is
not a closure run; it is the layout whose hand-off views a closure run
will be held to. It was started at 04:03 on 2026-12-27. The session ended
during detailed routing, and the run was started again from detailed
routing at 06:15 with the same command, after ``git pull`` of 188c73e,
whose changes since 0addfe0 are records and documents only. It ended at
09:05: ``18 passed, 1 failed``, the failed step being sign-off on
``rebuilt`` and ``record`` alone, as planned.

Tree step
---------

The fanout split ran as planned::

    clock fanout: 3 nets over 8 loads split, 8 buffers added
    gate clocks: 74 moves up past a buffer, 13 gates still over the limit

Every other line of the gate balance and the SRAM clock advance matches
r16 within 0.005 ns, except the registers under ``u_uf/u_cg_list``, whose
mean arrival fell from 2.459 to 2.348 ns with four buffers splitting the
root's load. The tree step inserted 981 hold buffers (r16: 990).

Global route and trunk pass
---------------------------

The diode step put 618 diodes on 192 trunk nets (645 on 193 when tried on
r16's tree database). The route repair ended at setup +0.002 ns, hold
+0.046 ns, 0 slew pins (r16: +0.037 ns and +0.047 ns).

The first trunk pass stopped::

    [ERROR DRT-0218] Guide is not connected to design for net delaynet_15_clk

Global routing had joined two Metal4/5 pieces of that trunk by a Metal3
run, and the trunk guides cut every run below Metal4 back to the pins, which
left the net in three pieces. Such a net now keeps its bridges and has its
Metal2 and Metal3 runs raised to Metal4 and Metal5, as a net that crosses a
macro already had (f4f2f14). On the same database 1 of 436 trunk nets was
split, and it became one piece.

The second trunk pass passed, and OpenROAD's ``check_antennas`` on its
database found one pin over the ratio::

    clknet_6_17__leaf_clk_regs  clkbuf_leaf_63_clk_regs/A (sg13g2_buf_2)  Metal4  cumulative 219.61, at most 200

Its diode had been legalized 7 um away and joined the trunk on another
piece. Each diode's trunk guides now span its pin and the nearest other pin
of the net (0addfe0). Global routing was run again from the tree database
and gave the same figures to the last digit. The third trunk pass left 0
violations, ``check_antennas`` found 0 net and 0 pin violations on its
database, and the trunk report on it passed (436 trunk nets, 0 faults; no
signal net was routed yet, so its spacing part had nothing to measure).

=================================== ========== ==========
figure                              r16        r17
=================================== ========== ==========
trunk nets                          428        436
trunk antenna diodes                0          618
clock nets over 8 loads, tree step  3          0
setup / hold at global route (ns)   +0.037 /   +0.002 /
                                    +0.047     +0.046
trunk pass violations               0          0
trunk pins over the antenna ratio   14         0
=================================== ========== ==========

The last row is sign-off's antenna check on r16's final layout, and
OpenROAD's ``check_antennas`` on r17's trunk-pass database, where only the
trunks are routed.

Detailed route and ECO rounds
-----------------------------

Detailed routing took 36 min and ended with 0 violations. Its antenna
repair found 11 signal nets over the ratio and added 24 diodes, then 3 and
4 more, and ended with 0 net and 0 pin violations; no trunk net was among
them.

============ ================================= ============ =================================
round        before, against sign-off's        repair       after, flow's own extraction
             parasitics of the round's input
============ ================================= ============ =================================
1            setup -0.305 ns (TNS -3.8),       62 added,    setup +0.303 ns, hold +0.047 ns
             hold -0.005 ns, 0 slew pins       27 resized
                                               or moved
2            setup 0.000 ns, hold +0.049 ns,   4 added,     setup +0.303 ns, hold +0.048 ns,
             9 slew pins                       7 resized    0 slew pins
                                               or moved
============ ================================= ============ =================================

Neither round met RSZ-0074, and both held all 436 trunks (99,696 um)
as fixed wiring and released them unchanged. The 9 slew pins of round 2
are the first that the slew margin of 60adabe acted on: sign-off's
electrical check on the result has 0 pins over, worst 0.877 ns at slow
(``u_neighbor/_2183_/A0``), against r16's 9 pins at 1.014 ns.

Sign-off
--------

::

    SIGNOFF FAIL lidar_seg (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Both failures held the committed release 1.1 files, as planned. Every
check that r16 failed on the layout passed: ``antenna`` (0 nets) and
``electrical`` (0 slew, capacitance or fanout pins over at every corner;
the largest fanout 8, on ``clkbuf_3_2_0_clk`` and the gate root of
``u_sync/ground_gclk[3]``).

================================= ================ ================ ================
figure                            r15 (rel. 1.1)   r16              r17
================================= ================ ================ ================
power, workload at typical        58.84 mW         29.38 mW         29.45 mW
clock power                       27.59 mW         6.77 mW          6.84 mW
sequential / combinational        22.2 / 5.9 mW    13.77 / 5.80 mW  13.77 / 5.80 mW
SRAMs                             3.2 mW           3.04 mW          3.04 mW
setup, slow                       +0.021 ns        +0.195 ns        +0.153 ns
setup, typical / fast             --               --               +2.107 / +2.923 ns
hold, fast                        +0.066 ns        +0.064 ns        +0.063 ns
hold, slow / typical              +0.160 ns / --   +0.179 ns / --   +0.200 / +0.120 ns
clock insertion, clk, slow        1.970 ns         2.007 ns         2.034 ns
clock skew                        0.360 ns         0.458 ns         0.441 ns
port skew                         0.182 ns         0.270 ns         0.267 ns
clock slew (sign-off)             130 ps           132 ps           129 ps
placed cells                      63,789           62,506           63,163
cell area                         965,702 um2      902,261 um2      906,271 um2
utilization                       62.48%           60.35%           60.49%
wire                              3,524,545 um     3,445,271 um     3,448,627 um
IR drop                           0.124%           0.064%           0.067% (0.81 mV)
router and deck DRC               0                0                0
antenna / electrical              pass / pass      fail / fail      pass / pass
================================= ================ ================ ================

Scan shift setup is +16.905 ns at slow and hold equals the functional
figures at every corner. Cells and area rose over r16's by the 618 trunk
diodes and the 8 fanout buffers.

Setup at slow is 0.042 ns below r16's and 0.132 ns above release 1.1's.
Round 2 began at 0.000 ns against sign-off's parasitics of round 1's
layout and repaired only slew, so the final margin comes from round 1's
repair. The hand-off's own timing of the same layout over the kit's cell
library, rather than the flow platform's copy that sign-off reads, gives
+0.018 ns at slow (``build/handoff/logs/timing_func_slow.log``), as the
two libraries differed on earlier layouts too.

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
clock-slew          PASS at every corner and mode, 9,945 pins, 0.199 ns worst (slow)
port-clocks         clk 213 port registers: 1.845 to 2.131 ns at slow (mean 2.021),
                    1.171 to 1.333 at typical (mean 1.276), 0.806 to 0.932 at fast
                    (mean 0.879); ring_clk 53: means 0.828, 0.523 and 0.356 ns
power-corners       PASS, 24.04 mW at slow, 29.18 at typical, 35.92 at fast, every pin
                    annotated
=================== ===================================================================

Every ``-bad`` target failed on its planted fault. The clock-slew worst fell
from r16's 0.328 ns to 0.199 ns: the fanout split gave the three gated roots
that drove 16 and 32 loads a buffer for each group of 8.

Own power analysis by corner (``make power-corners``):

============ ======= ======= ========== ============= ======= =======
corner       total   clock   sequential combinational SRAMs   leakage
============ ======= ======= ========== ============= ======= =======
slow 125 C   24.04   5.38    11.38      4.77          2.52    0.064
typical      29.18   6.63    13.73      5.80          3.02    0.014
fast -40 C   35.92   8.07    16.82      7.02          4.01    0.032
============ ======= ======= ========== ============= ======= =======

Views and record
----------------

``make views`` then copied this run's hand-off views into ``views/``, and
``signoff run --record -j 12`` in the same folder (09:07 to 09:27) wrote
``runs/signoff.csv`` with the same figures as the sign-off run above. With
the new views in place its verdict was::

    SIGNOFF PASS lidar_seg: 30 passed; not applicable: frozen, levels, faults, record

It is not a closure run: it judged r17's layout, which was not built in one
piece from a clean clone.

Both files were committed as the release candidate of release 1.2. The
clock tree paths of the new models, at the lowest clock pin transition
(0.0186 ns), rising edge:

======== ======= ==================== ====================
clock    corner  release 1.1 (r14)    r17
======== ======= ==================== ====================
clk      slow    1.292 to 2.200       1.234 to 2.265
clk      typical 0.853 to 1.391       0.794 to 1.391
clk      fast    0.611 to 0.995       0.547 to 0.942
ring_clk slow    0.729 to 0.971       0.696 to 0.856
ring_clk typical 0.474 to 0.607       0.447 to 0.531
ring_clk fast    0.330 to 0.436       0.304 to 0.367
======== ======= ==================== ====================

Stage times
-----------

======================================== ==================================
stage                                    time
======================================== ==================================
synthesis, floorplan, placement          copied from r16
clock tree with its repairs              13 min
global route with its repair             17 min (second run, after 0addfe0)
trunk pass                               5 min
detailed route with antenna repair       36 min
final report and GDS (base)              6 min
ECO round 1, report                      29 min
ECO round 2, report, GDS, picture        22 min
hand-off views                           25 min
sign-off                                 18 min
own checks and their faults              24 min
======================================== ==================================

The layout picture is ``runs/img/r17_routed.png``.

Reproducibility
---------------

A clean clone of the candidate commit 8d7c63d ran ``make signoff
NUM_CORES=12`` from 09:38 (dry run d18), to check that a closure run builds
this layout again. It was stopped at 11:45 in the first ECO round's detailed
routing, to end the session. Every database it had written equalled r17's
byte for byte (sha1): synthesis netlist, floorplan, each placement step,
``4_1_cts.odb``, ``5_1_grt.odb`` after the trunk pass, ``route.guide``,
``5_2_route.odb``, ``5_3_fillcell.odb``, the base ``6_final.odb`` and the
first ECO round's repaired database before its routing
(``eco_pre_route.odb``, which follows sign-off's parasitics of the base
layout), whose log lines also matched r17's. The stages took 23 min
(synthesis to placement), 17 (tree), 17 (global route), 6 (trunk pass) and 40 min (detailed route).
The rest of the ECO rounds, the views and sign-off were not repeated.

Not run or not covered
----------------------

r17 is not a closure run: its first three stages were copied, its global
route was run twice and its detailed route started twice. The closure run
of the release candidate, a clean clone in one piece, has not been run.
The kit deck's extra DRC rule sets, LVS inside the SRAMs and a timed
capture mode are not run, as in every run since r06.
