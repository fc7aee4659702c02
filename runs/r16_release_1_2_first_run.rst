r16: first whole run of release 1.2
===================================

Commands: ``git clone`` of commit 2231322 into an empty folder, with the
configuration's neighbour folder present for the lock comparison, then
``make signoff NUM_CORES=12`` from 00:24 to 04:15 on 2026-12-27 (3 h 51
min), in one piece. It ended ``18 passed, 1 failed``, the failed step being
sign-off. It is the gated RTL with the planned clock tree (runs t19, t18)
and the ECO rounds' RSZ-0074 fix, the first time any of them went past
global routing. The committed views were still release 1.1's, so the
``rebuilt`` failure below was expected.

The placement equals t20's byte for byte (``3_place.odb``), and so does
the tree step's database (``4_1_cts.odb``) that of trial t22. The tree and
global-route figures of the t20 record therefore hold for this run.

Sign-off
--------

::

    SIGNOFF FAIL lidar_seg (not signed off): 27 passed; failed: antenna, electrical, rebuilt, record; not applicable: frozen, levels, faults

================================= ================ ================
figure                            r15 (rel. 1.1)   r16
================================= ================ ================
power, workload at typical        58.84 mW         29.38 mW
clock power                       27.59 mW         6.77 mW
sequential / combinational        22.2 / 5.9 mW    13.77 / 5.80 mW
SRAMs                             3.2 mW           3.04 mW
setup, slow                       +0.021 ns        +0.195 ns
hold, fast                        +0.066 ns        +0.064 ns
hold, slow                        +0.160 ns        +0.179 ns
clock insertion, clk, slow        1.970 ns         2.007 ns
clock skew                        0.360 ns         0.458 ns
port skew                         0.182 ns         0.270 ns
clock slew (sign-off)             130 ps           132 ps
placed cells                      63,789           62,506
cell area                         965,702 um2      902,261 um2
utilization                       62.48%           60.35%
wire                              3,524,545 um     3,445,271 um
IR drop                           0.124%           0.064%
router and deck DRC               0                0
================================= ================ ================

Both power targets of release 1.2 are met on this layout with room: 29.38
against 42 mW, and 6.77 against 12 mW of clock. Setup at slow is 0.174 ns
better than release 1.1's, as the shorter tree's smaller OCV share
predicted. The ``record`` item failed on power, setup, cell area and wire
length, since ``runs/signoff.csv`` still holds release 1.1's figures.

The three real failures:

* ``antenna``: 12 trunk nets over the kit's ratio of 200, all on the trunk
  layers at the inputs of tree cells, for example ``clk on Metal5 at
  clkbuf_0_clk/A (ratio 309.97)`` and ``clknet_3_2_0_clk on Metal4 at
  clkbuf_leaf_13_clk/A (ratio 314.16)``. The trunks are routed in their
  own pass and held as fixed wiring, so neither antenna repair of the flow
  sees them. Release 1.1 passed because its trunks fed sg13g2_buf_16 inputs
  (1.45 um2 of gate) every 100 um. The planned tree feeds sg13g2_buf_2
  leaves (0.21 um2) over trunk spans up to 500 um, and the root buffers sit
  behind 1,083 um of Metal5 from the ``clk`` pin.
* ``electrical`` fanout: ``clkbuf_0_u_uf/list_clk/X 32 (at most 8)``, and
  16 on the roots under ``u_uf/skid_clk`` and ``u_neighbor/skid_clock``.
  The tree builder places a branch buffer only where a branch runs 250 um,
  so in these small gated trees (152 and 58 sinks) the root drove every
  leaf region's buffers at once. The tree step's own checks look at slew
  only.
* ``electrical`` slew: ``9 pins over; worst u_uf/fanout3988/A 1.014 ns (at
  most 1)`` at slow, on one net. The second ECO round had read no slew
  miss on it against its wire estimate.

Fixes (commit 60adabe)
----------------------

================================ ============================================================
miss                             fix
================================ ============================================================
trunk antennas                   ``flow/route/trunk_antennas.tcl``, before global routing: an
                                 sg13g2_antennanp beside every trunk sink whose straight
                                 distance to its driver, as double-width trunk wire, would
                                 reach 100 times its gate area (half the kit's limit). On this
                                 run's tree it flags all 14 failing pins, with 645 diodes on
                                 193 of the 428 trunk nets
clock fanout                     ``flow/cts/clock_fanout.tcl``, first in the tree step's hook:
                                 a clock net with over 8 loads is split by halving the longer
                                 side of its loads' spread, each group behind a copy of the
                                 driver. On this run's tree database: 3 nets, 8 buffers, every
                                 clock net at 8 loads or fewer
ECO slew                         ``repair_design -slew_margin 10`` in both ECO rounds
================================ ============================================================

The antenna rule was tried by listing its diodes on this run's tree
database against sign-off's antenna report, and the fanout split by running
it on the same database and counting loads again. Neither has been through
routing or sign-off yet.

Own checks
----------

=================== ===================================================================
check               result
=================== ===================================================================
handoff-read        pass
handoff-pair        PASS at slow, typ and fast, 417 pin slacks each; largest gap 0.0129
                    ns of hold at typ on ``ret_data[36]``
targets             check_floorplan 146 passed, 0 failed
scan-shift          PASS, 9 chains of 746 x 7, 740 and 115 flops, 6,077 scan flops
xcheck              PASS, control outputs known 1,934 core and 410 ring cycles after
                    reset
trunk-report        PASS, 428 trunk nets, 0 faults, 0 pairs under the rule
clock-slew          PASS at every corner and mode, 9,311 pins, 0.328 ns worst (slow)
port-clocks         clk 213 port registers, 1.834 to 2.119 ns at slow (mean 1.995),
                    0.795 to 0.925 ns at fast (mean 0.868); ring_clk 53, mean 0.826
                    and 0.356 ns
power-corners       PASS, 23.98 mW at slow, 29.11 at typical, 35.84 at fast, every pin
                    annotated
=================== ===================================================================

Own power analysis by corner (``make power-corners``):

============ ======= ======= ========== ============= ======= =======
corner       total   clock   sequential combinational SRAMs   leakage
============ ======= ======= ========== ============= ======= =======
slow 125 C   23.98   5.32    11.37      4.77          2.52    0.064
typical      29.11   6.56    13.73      5.80          3.02    0.014
fast -40 C   35.84   7.99    16.82      7.02          4.01    0.032
============ ======= ======= ========== ============= ======= =======

The clock-slew worst rose from 0.161 to 0.328 ns at slow, the sg13g2_buf_2
leaves driving eight registers each; it stays under the 0.4 ns limit.

Stage times
-----------

======================================== ========
stage                                    time
======================================== ========
synthesis and floorplan                  2 min
placement                                22 min
clock tree with its repairs              14 min
global route with its repair             14 min
trunk pass                               5 min
detailed route with antenna repair       43 min
final report and GDS (base)              6 min
ECO round 1, report                      32 min
ECO round 2, report, GDS, picture        25 min
hand-off views                           22 min
sign-off                                 19 min
own checks and their faults              25 min
======================================== ========

ECO rounds
----------

Round 1: before setup -0.512 ns, hold -0.007 ns; 56 cells added, 41 resized
or moved; the flow's own extraction after it reads setup +0.245 ns. Round
2: before setup -0.015 ns and 28 slew pins against sign-off's parasitics of
round 1's layout; 2 cells added, 22 resized or moved. Neither round met
RSZ-0074, and both held all 428 trunks (97,201 um).

Not run or not covered
----------------------

The port-clocks report at typical, which came in at d6e1f89, after this
run's commit. The kit deck's extra DRC rule sets, LVS inside the SRAMs and
a timed capture mode, as in every run since r06.
