r11: clock trunks routed first and held through detailed routing
================================================================

The trunk report is the requirements' hand-off criterion for the clock
trunks: every trunk net on Metal4/5 at double width, with no wire below
Metal4 beyond each pin's 1.0 um access allowance. Until r10 the detailed
router put short Metal2/3 pieces at the pins of about 280 of the 681 trunk
nets (r09: 279 failed, 579 faults). The r09 record gives the cause and the
first three tries: guides cut back to the pins (r07, r08), the trunks routed
first with Metal4 as the lowest layer and then torn up by the signal route
(trial t5), and a trunk-only reroute of the routed layout (t6, did not
converge). This record is the fourth try: the trunks are routed first and
held as fixed wiring through every later detailed route.

Mechanism
---------

A special net is not routed by the detailed router; its special wiring is
an obstruction that other nets keep clear of. ``flow/route/trunk_hold.tcl``
copies each routed trunk's wire into special wiring and marks the net
special before a ``detailed_route`` call, and undoes that after it.
Trials on the router of this machine found three things that the hold must
also undo:

============================================== ========================================= ======================================
seen                                           trial                                     answer in trunk_hold.tcl
============================================== ========================================= ======================================
DRT-0218 "Guide is not connected to design"    t7, first try (r08 trunk-pass database)   guides set aside, put back on release
signal 11 in ``dbITerm::setAccessPoint`` while t7; ECO trial eco2h; ECO trial A with the  cell pins of the held nets disconnected
the router writes back                         pins marked special as well
the router destroys the held nets' own wires   ECO trial B (pins disconnected)           wires detached, attached again on release
============================================== ========================================= ======================================

Trials (4 threads each; the ECO trials read the held pre-route database
of the r09 first ECO round, ``eco_pre_route.odb`` of variant eco2h):

============================================ ========================== ===================================== ======================
trial                                        router passes (violations) end                                   time
============================================ ========================== ===================================== ======================
t5 (r09): t3a's trunk-pass database, signal  15,674 / 2,316 / 1,685 /   0 violations, 202 trunks torn up      68 min of routing
route, trunks free                           12 / 0                     (780 faults), 96 open
t7: same database, trunks special            12,720 / 2,898 / 2,398 /   crash writing back                    48 min of routing
                                             8 / 0
eco2h: r09 ECO round 2 on 6 threads, trunks  1,201 / 216 / 124 / 2 / 0  crash writing back                    12 min of routing
special
ECO A: pins of held nets marked special      as eco2h                   crash writing back
ECO B: pins disconnected, one pass           1,201 / 216                written; all 681 trunk wires gone
ECO C: pins disconnected, wires detached,    1,201 / 216                written; trunk wires 132,827 entries
one pass                                                                before and after; trunk report 278
                                                                        failed, 585 faults, before and after
============================================ ========================== ===================================== ======================

So with the hold the signal route converged as fast as without it (faster
in t7), and a held route leaves the trunk wires as they were. t7 ran with
the first version of the hold, and the whole flow with the final version is
run r11 below. The router's own count of 0 violations turned out not to
include the held trunks (see the end of this record).

Flow change (commit 208dfac, reverted in 72bfadf)
-------------------------------------------------

================================ =====================================================================
file                             change
================================ =====================================================================
flow/route/trunk_route.tcl       new: the trunk pass, trunk guides, other guides set aside, Metal4 as lowest layer
flow/route/repair.tcl            ends with the trunk pass, in the global routing session
flow/route/trunk_guides.tcl      raises the guides of a net whose lift would cross a macro
flow/route/trunk_hold.tcl        new: hold and release
flow/hooks/pre_detail_route.tcl  hold before the flow's detailed routing
flow/hooks/post_detail_route.tcl release after it and its antenna repairs
flow/eco/eco.tcl                 trunks keep their wires (only a trunk with a touched pin is cleared);
                                 hold around the ECO's detailed routing and antenna repairs
================================ =====================================================================

Run r11: the flow on r10's global-route database
------------------------------------------------

Commands: a clone of 208dfac whose build folder got r10's databases up to
``5_1_grt.odb`` (the stages before global routing are unchanged; r10's
global route ran the same repair hook without the trunk pass at its end);
the trunk pass run on that database on its own (``trunk_route.tcl``, as at
the end of ``repair.tcl``), then ``make eco NUM_CORES=6``. r10's sign-off and
trials shared the machine.

======================================== ============== ============== ===============
step                                     time           router         trunk report
======================================== ============== ============== ===============
trunk pass (681 trunks)                  12.5 min       0 violations   PASS, 0 faults
detailed route, trunks held, antenna     71 min         0 violations,  PASS, 0 faults
repair and a second route                               0 antenna      (base layout)
ECO round 1 (63 cells added, 13 changed,                0 violations,  PASS, 0 faults
no trunk with a touched pin)                            0 antenna
======================================== ============== ============== ===============

Timing of the base layout on sign-off's parasitics (the first ECO round's
``before`` line, flow libraries), against r10's base layout of the same
global route without the trunk pass:

==================== =========== =========== ===========
layout               setup (ns)  hold (ns)   slew pins
==================== =========== =========== ===========
r10 base             -0.114      -0.017      0
r11 base             -0.079      -0.012      0
==================== =========== =========== ===========

Trunk wire after the trunk pass: 100,248 um, against r10's 100,246 um
before its ECO. The trunk report was measured with the trial copy of the
report (the nets with the clock_trunk rule taken as the trunks; on a full
layout that gives the same 681 nets as the project's tree walk).

ECO round 2 and sign-off's checks
---------------------------------

ECO round 2 (sign-off's parasitics of round 1: setup -0.015 ns, hold
+0.047 ns, 22 slew pins; 5 cells added, 6 changed; no trunk cleared) routed
to 0 router violations with 0 antenna violations. On its layout:

=================================================== ================================================
check                                               result
=================================================== ================================================
``make trunk-report`` (the project's check)         PASS, 681 trunk nets, 0 failed, 0 faults
sign-off slack                                      pass, setup +0.051 ns, hold +0.066 ns
sign-off clocks, parasitics, antenna                pass (clock slew 131 ps)
sign-off electrical                                 9 pins over at slow, worst 1.025 ns
                                                    (u_obj_out/u_cg_out/u_cell/SCE, the scan enable)
sign-off routing                                    FAIL, 142 violations: 107 Metal2 spacing,
                                                    22 Metal3 shorts, 12 Metal4 spacing, 1 Metal3
                                                    spacing, mostly between clock nets and signals
=================================================== ================================================

(``signoff run ... --only parasitics,slack,electrical,clocks,routing,antenna``
on 12 threads: ``SIGNOFF FAIL lidar_seg (not signed off): 4 passed; failed:
routing; open: electrical``.)

The detailed router reported 0 violations in every pass, so it did not
hold the other nets to the held trunks' shapes: a special net of clock type,
with its pins disconnected, is evidently not an obstruction to its checker.
Some shorts name two leaf nets (``clknet_1_0__leaf_ring_clk`` and
``clknet_3_3__leaf_u_ring/frame_gclk``), which the hold does not touch; the
cause of those was not found. The flow was reverted to 834439f's (commit
72bfadf), whose r10 layout passes sign-off. Next, the hold needs shapes that
the router keeps clear of (routing obstructions at the trunk shapes, or the
held nets typed as supply nets), checked by sign-off's routing check on a
short trial before a whole run. r11 was not a clean-checkout run, and its
hold, clock-slew, port-clocks and the remaining sign-off checks were not run.

After r11: the cause, and trials t8 to t10
------------------------------------------

Sign-off's routing check on r11's routed base layout (before any ECO,
``--only routing -D variant=base``) already failed with 139 violations:
107 Metal2 spacing, 1 Metal3 spacing, 11 Metal4 spacing and 20 Metal3
shorts. Each of the 139 touches a Metal2/3 patch of a trunk's via stack: a
RECT entry that the router adds to a wire to give a via pad its minimum
area. The hold copied a trunk's wire with the path iterator, which returns
segments and vias but no RECT entries, so the router never saw the 6,478
patches of the 681 trunks. The "leaf" net of the short between
``clknet_1_0__leaf_ring_clk`` and ``clknet_3_3__leaf_u_ring/frame_gclk``
carries the clock_trunk rule, so that short is of the same kind.

Three trials ran the signal route on r11's trunk-pass database (r10's
global route with the trunks routed), each a plain ``detailed_route`` with
the flow's options on 3 threads, without antenna repair or fill. The trunk
report is the trial copy named above; sign-off's routing check ran on the
routed trial database alone (``--only routing``):

===== ============================================ ========= ========== ======================== ============== ==========================
trial hold                                         route     violations trunk wires              trunk report   sign-off routing
===== ============================================ ========= ========== ======================== ============== ==========================
t8    nets left as they are, flagged fixed         98 min    0          226 of 681 nets changed  not measured   not run
      (``setFixedBump``)
t9    r11's hold with the patches copied           66 min    0          unchanged, shape for     PASS, 0 faults PASS, 6 of 6 items
      (21,821 special shapes)                                           shape
t10   t9 and a routing obstruction round each      71 min    0          unchanged, shape for     PASS, 0 faults PASS, 6 of 6 items
      held Metal4/5 shape, grown by 0.21 um                             shape
      (14,479 obstructions)
===== ============================================ ========= ========== ======================== ============== ==========================

Sign-off notes that its routing check holds nets with a non-default rule to
the LEF's spacing, not to that rule's, and the router does the same to a
special net. A trial script measured, on Metal4 and Metal5, the gap between
every trunk shape (wires, via pads, patches) and every shape of another
signal net, and counted each pair of nets closer than the rule's 0.42 um:

============================== ========================= =============
layout                         pairs under 0.42 um        under 0.21 um
============================== ========================= =============
r10 base (trunks routed with   4 (all at 0.275 um)        0
the signals, on their rule)
t9                             379 (worst 0.275 um)       0
t10                            0                          0
============================== ========================= =============

t10's hold is the flow's from the commit after release 1.0: the trunk pass at
the end of global routing, and the hold, with patches and obstructions,
around every detailed route, the antenna repairs' and the ECO rounds'
included. It has not yet run as a whole flow, so its timing, the ECO
rounds' held routes and its views are not measured.
