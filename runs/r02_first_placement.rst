r02: first placement, before timing repair
==========================================

Command: ``make place NUM_CORES=8`` on the RTL of r01 (a copy of rtl/ taken
when synthesis started). Floorplan from the measured area, macros by query,
fenced lane channels, scan swapped and stitched.

=============================== ====================================
figure                          value
=============================== ====================================
core                            2,087.52 x 1,372.14 um
die                             2,127.84 x 1,417.50 um, aspect 1.501
utilization at floorplan        52.25%
instances after repair_design   48,752 (6,582 buffers in 1,239 nets)
scan chains                     8 of 717 to 724 flops on clk, 1 of 115 on ring_clk
slow setup (func)               WNS -6.506 ns, TNS -4,377.9 ns
fast hold                       WNS -0.233 ns, TNS -26.5 ns
check_floorplan.py              146 passed, 0 failed
=============================== ====================================

The worst paths run through trees of sg13g2_buf_1 that repair_design built
for the Liberty fanout limit of 8::

    8  0.15  0.92  0.76  1.07 ^ fanout7217/X (sg13g2_buf_1)
    4  0.12  0.78  0.72  2.79 ^ u_neighbor/fanout5042/X (sg13g2_buf_1)
    ...
                          14.64 v u_neighbor/u_lane0/smaller[2]$_DFFE_PN0P_/D
                          -6.82 slack (VIOLATED)

No timing repair runs in the stock placement stage. ORFS's
``place_repair_timing`` step on the same database took the flow's own
figure to -0.129 ns and the one-corner sign-off view to -0.492 ns (worst
path ``u_uf/held_label[3]`` to ``u_uf/list_root[67]`` through a string of 29
rebuffer cells), and fixed hold at the fast corner with 241 buffers.

Decisions that followed: timing repair becomes part of ``make place``; the
front-end window selection and the union-find decision stage are shortened
in the RTL (runs r03 on).

Faults met on the way and fixed in the flow: the fence box edges lay off the
site grid (``[ERROR FLW-0990] 6 fence violations``), and ORFS's repair stage
placed repair buffers inside the fences (``DPL-0036``) until the fence upkeep
was added to its pre-hook.
