r03: timing repair at placement
===============================

Commands: ``make place NUM_CORES=8 FLOW_VARIANT=p1`` and ``p3`` on the RTL of
r01, with timing repair added to the placement stage.

Setup repair alone on r02's placement (``repair_timing -setup``) left
-1.704 ns: it upsized many of the sg13g2_buf_1 trees, but the worst path
still carried 13 buffer levels (3.2 ns) beside 30 logic cells. The widest
nets were ``scan_en`` (5,956 loads), ``core_rst_n`` (5,776), the front-end
pipeline enable (1,374) and the union-find's label decodes (256 to 617).

Fixes, each from the paths read:

* Gain buffering (``repair_design -pre_placement``) before the normal
  repair_design builds the fanout trees from buf_2 to buf_8. Trial on the
  same database: -3.941 ns after repair_design, -0.243 ns after repair_timing.
* The legalizer then failed in the east channel (``[ERROR DPL-0017] cannot
  place instance u_acc_lane1/_1245_``): the two accumulator lanes filled 80
  to 88% of the rows between the halos. The east channel is now 180 um; the
  west channel stays 140 um at 20% full.
* repair_timing strung rebuffer chains of up to 25 cells behind decode
  nets of the union-find. The hook removes chains of three or more cells by
  name and runs a second repair pass, then repair_design for the slew of
  the touched nets before legalizing::

    repair: chain of 23 rebuffer cells from u_uf/rebuffer9466 to u_uf/rebuffer9334
    repair: 5 rebuffer chains removed, 84 cells
    final |  2 |  14 |  23 | 0 |  34 | +0.0% | -0.001 | -91.8 | -0.0 |  1 | u_uf/listed_root\[13\]$_DFFE_PN0P_/D

=============================== ============== ============== ==============
figure                          r02            p1             p3
=============================== ============== ============== ==============
slow setup WNS, TNS (ns)        -6.506, -4,378 -0.036, -0.204 -0.062, -0.476
fast hold WNS, TNS (ns)         -0.233, -26.5  -0.210, -22.8  -0.218, -20.7
buffers                         6,582          6,703          7,752
signal wire (half perimeter)    3.50e6 um      5.17e6 um      4.47e6 um
=============================== ============== ============== ==============

Every fast-corner hold miss is at an SRAM input (data and address pins of
u_acc0 and u_acc1 mostly), with ideal clocks and before any hold repair,
which belongs after the clock tree. Global routing of p3 without the clock
tree had no overflow (Metal2 58%, Metal3 60%).

Left for the RTL at that point: the accumulator fold and the free-label
search were logic-bound at 4.7 to 5.6 ns, and some union-find and emitter
paths spent 3 ns in fanout trees. Both were reworked (commits after r03).
