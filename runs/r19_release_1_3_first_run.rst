r19: release 1.3, first whole run
=================================

Run r19 is the first whole ``make signoff NUM_CORES=12`` of the release 1.3
RTL and flow: ``git clone`` of commit 452a751 into an empty folder, with the
configuration's neighbour folder present for the lock comparison, from 01:05
to 03:21 on 2026-12-28 (2 h 16 min). The commit carries the four changes of
release 1.3: a flush waits for the label queue (``label_idle``), every
previous-column find at NEIGHBOR_DIRS 4 is served without the serial path,
the nets into the clock gates are trunks, and the own clock-slew check reads
slow, typical and fast on each corner's parasitics. At NEIGHBOR_DIRS 2 the
union-find change elaborates away (yosys equivalence), but the netlist is a
new synthesis of the changed files, so every database is new.

Verdict lines:

======================================= ==========================================================
command                                 verdict
======================================= ==========================================================
``make signoff``, its sign-off step     SIGNOFF FAIL lidar_seg (not signed off): 28 passed;
                                        failed: antenna, rebuilt, record
``make signoff``, the whole             ``18 passed, 1 failed`` (sign-off)
======================================= ==========================================================

``rebuilt`` and ``record`` fail as expected: the committed views and
``runs/signoff.csv`` are release 1.2's. The antenna check failed on two
trunk nets::

    fail nets: 2 nets break an antenna rule: clknet_6_26__leaf_clk_regs on Metal4
    at clkbuf_leaf_46_clk_regs/A (ratio 219.61, at most 200.00),
    clknet_6_53__leaf_clk_regs on Metal4 at clkbuf_leaf_162_clk_regs/A
    (ratio 346.58, at most 200.00)

Cause and fix
-------------

Both pins had their trunk diode beside them (``trunk_diode_170`` and
``trunk_diode_254``, 1.4 um off). The trunk pass routed the diode's via
stack up to Metal5 and joined the pin's vertical Metal4 run through a 2.4 um
Metal5 jog, since Metal5 is the preferred horizontal layer. Metal5 is made
after Metal4, so at Metal4 the pin's piece (116 um and 184 um of double-width
wire) stood alone. ``check_antennas`` on the trunk nets of the trunk-pass
database shows the same two nets, so the fault is the trunk pass's. On the
final layout a signal wire crosses both gaps on Metal4 (``net4520`` and
``u_uf/_14419_``), so no jog could be added there by ECO.

Commit 409bcb1 adds ``flow/route/trunk_diodes.tcl`` at the end of the trunk
pass, before any signal is routed: each trunk net that breaks an antenna
rule gets a Metal4 jog at the rule's width from every diode's landing to its
pin's landing, where no other wire or grid via is within the rule's spacing,
and the pass fails unless no trunk net is left with a violation. On r19's
trunk-pass database it drew 8 jogs, skipped one beside another trunk, and
left 0 violations. Run r20 is that flow from r19's clock tree.

Figures
-------

Sign-off's report of r19's layout, against release 1.2 (r18):

================================= ================ ================
figure                            r18 (rel. 1.2)   r19
================================= ================ ================
power, workload at typical        29.45 mW         29.31 mW
clock power                       6.84 mW          6.78 mW
setup, slow                       +0.153 ns        +0.175 ns
setup, typical / fast             +2.107 / +2.923  +2.149 / +2.953 ns
hold, fast / typical / slow       +0.063 / +0.120  +0.073 / +0.112
                                  / +0.200 ns      / +0.141 ns
clock skew                        0.441 ns         0.458 ns
clock slew (sign-off)             129 ps           134 ps
synthesis cells                   51,625           52,089
placed cells                      63,163           63,591
cell area                         906,271 um2      907,998 um2
utilization                       60.49%           60.54%
wire                              3,448,627 um     3,359,469 um
vias                              439,833          444,010
IR drop                           0.067%           0.062%
trunk nets (trunk report)         436              456
mutants, all / control            28 of 30,        28 of 30,
                                  20 of 20         19 of 20
================================= ================ ================

The control draw's survivor is ``u_uf.be_idle`` stuck at 1, which the own
test ``make drain-order`` kills (commit 844612a).

Every own check passed and every ``-bad`` target failed on its planted
fault. The trunk report passed with 456 trunk nets, 0 faults; its bad case
now also lowers ``delaynet_8_clk``, a buffer-free net into a clock gate,
and fails on it. The clock-slew check at its three corners, both modes:

========= ======= =============
corner    pins    worst slew
========= ======= =============
slow      9,842   0.221 ns
typical   9,842   0.146 ns
fast      9,842   0.104 ns
========= ======= =============

Stage times
-----------

Placement 13 min, clock tree 9 min, global routing 13 min, trunk pass 3 min,
detailed routing 13 min, final report and GDS 4 min, ECO rounds about 20 min
each, hand-off views 15 min, sign-off 13 min, own checks 16 min. This
machine runs the flow about 1.6 times as fast as the one of r18.

Not run or not covered
----------------------

The record and release runs were not made, since sign-off failed. The kit
deck's extra DRC rule sets, LVS inside the SRAMs and a timed capture mode
are not run, as in every run since r06.
