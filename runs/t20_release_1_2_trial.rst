t20 to t22: the gated RTL with the planned tree
===============================================

Trial t20 takes the gated RTL (run t19) and the planned clock tree (run
t18) together through the flow for the first time, from synthesis in the
build folder of the working checkout on 2026-12-26. Trial t21 repeats its
tree step with the clock gates balanced, and t22 with the SRAM clock pins
kept on leaf nets as well, on the same placement. None is a clean-clone
run, and none went through detailed routing, the ECO rounds, the hand-off
views or sign-off.

Synthesis and placement
-----------------------

``make place NUM_CORES=4`` at commit e29b3ca (45 min, beside three other
jobs). The floorplan now holds release 1.1's die: sized from this
synthesis at 52% it would have been 2,169.60 x 1,443.96 um, over the
outline target, so ``LIDAR_DIE_SIZE`` fixes it at 2,167.68 x 1,443.96 um
(utilization at the floorplan 52.35%).

=============================== ================ ================
figure                          r15              t20
=============================== ================ ================
flops at synthesis              6,159            6,159
clock gates at synthesis        50               76
logic cells                     47,525           47,604
logic cell area (um2)           661,403          664,179
setup at placement, slow (ns)   -0.047           -0.035
=============================== ================ ================

Tree step
---------

The first tree step stopped in its last legalization::

    [ERROR DPL-0017] cannot place instance u_acc_lane0/s13_read_label\[4\]$_DFF_PN0_.

The step now writes its database when that legalization fails, and on it
the cause was one hold buffer (hold10300) 2 um across the west side of
``east_lanes``. Fence upkeep had handed it to the lane group but moved only
buffers over the macros, above and below the fence. With one member outside
its region the legalizer fell back to packing the whole group, and cells
then needed up to 244 um (delta HPWL 8%). Fence upkeep now moves such a
buffer onto the fence as well. On the same database the legalization then
passed with a largest move of 36 um.

The second tree step ended its setup repair at -0.275 ns on
``u_uf/find_parent_pin[0]``, the find path through the parent SRAM. The
builder had put u_parent0's clock pin on one leaf with u_emitter's clock
gate, so the SRAM clock advance could remove no buffer, and the pin stayed
at 2.541 ns for a target of 2.106 ns. Such a pin now moves up past the
shared buffer alone. On the third run every SRAM clock pin reached its
target (u_parent0 2.953 to 2.102 ns), and the repair ended at +0.178 ns.

The tree builder hangs each clock gate on the macro tree like a register,
so every gated group arrives later than the free registers by its own
subtree. With 76 gates this spread the clk arrivals over 0.835 ns at slow.
Trial t21 ran the tree step again with ``flow/cts/gate_clock_balance.tcl``,
which moves a gate up the tree while its registers' mean arrival is over
0.05 ns after the free registers' mean (74 moves, 13 gates stay late where
the net above already has eight loads).

Figures of ``flow/cts/tree_report.tcl``, placement parasitics, after the
step's repairs. r15 is release 1.1's tree at the same stage (trial t18's
``base``).

================================ ============= ============= ============= =============
figure                           r15           t20           t21           t22
================================ ============= ============= ============= =============
tree buffers                     1,797 buf_16  474 buf_2,    1,517         466 buf_2,
                                               1,069 buf_8                 1,054 buf_8
dummy loads                      501           0             0             0
depth, port to register          11 to 15      9 to 16       9 to 14       9 to 14
clk insertion, slow / fast (ns)  2.566 / 1.361 2.509 / 1.190 2.461 / 1.172 2.459 / 1.171
clk spread, slow / fast (ns)     0.344 / 0.246 0.835 / 0.432 0.489 / 0.281 0.489 / 0.281
clock slew, slow (ns)            0.550         0.435         0.435         0.435
setup at slow (ns)               +0.228        +0.158        +0.241        +0.235
hold at fast (ns)                +0.055        +0.021        +0.054        +0.054
hold buffers                     1,489         1,110         1,018         990
trunk nets                       681           445           428           428
================================ ============= ============= ============= =============

The slew over 0.4 ns is on the ``clk`` root net at the placement estimate,
as in release 1.1, whose root net read 0.161 ns once routed on Metal5.

The gated trees are built of sg13g2_buf_8 only, so t20 has 1,069 of them
against t18's 861 on release 1.1's RTL. The power estimate of t18
(``flow/cts/tree_power.tcl``) cannot run on this netlist, since it takes the
activity of r15's simulation by name and the new gates have none. It stops
on the first missing pin, as it should.

Global route
------------

``make grt NUM_CORES=14`` on t20's tree (global route, the route repair and
the trunk pass)::

    grt repair before: setup -0.518 ns, hold -0.195 ns, 162 slew and 4 capacitance violations
    grt repair after: setup 0.079 ns, hold 0.047 ns, 3 slew and 0 capacitance violations
    trunk routing: 20 violations left by the trunk pass

Every one of the 20 was a short or spacing fault at an SRAM clock pin
(u_prev0, u_prev1, u_parent0, u_parent1) on Metal3 and Metal4, against the
macro's obstruction::

    violation type: Short
        srcs: inst:u_parent0/u_macro net:delaynet_75_clk
        bbox = (912.4550, 213.7850) - (912.7450, 213.9950) on Layer Metal3

The pin moves of the SRAM clock advance had put these pins on nets that also
feed buffers, so they became trunk nets, and the trunk pass, which routes
from Metal4 up, cannot reach a pin under an SRAM's obstruction. An SRAM
clock pin must stay on a leaf net. The advance now takes the input of the
pin's own buffer from one level further up instead, and where that buffer
also drives a gate or registers, a copy of it does, for the SRAM pin alone.
A removal that would leave SRAM pins on a net with buffers is not made.
In t22 the advance removed 57 delay buffers and took 7 steps up a level,
needed no copy, and every SRAM clock pin ended at or under its target, on a
leaf net. u_prev0's two pins ended 0.64 ns ahead of the registers' mean,
past the architecture's 0.5 ns, since its last step passed a whole delay
buffer.

On t22's tree (global route at 13 threads, 19 min)::

    grt repair before: setup -0.502 ns, hold -0.170 ns, 165 slew and 4 capacitance violations
    grt repair after: setup 0.037 ns, hold 0.047 ns, 0 slew and 0 capacitance violations
    trunk guides: 428 trunk nets, 0 left as routed globally (Metal2 over a macro); ...
    trunk routing: 0 violations left by the trunk pass

The trunk pass routed t22's 428 trunk nets with 97,201 um of wire and no
violation (8 min), so the SRAM pins on leaf nets cured t20's faults. Setup
after the route repair, +0.037 ns, is below t20's +0.079 ns and near t18's
+0.032 ns on release 1.1's RTL; the repair aims at +0.25 ns and stops short
of it on the find path through the parent SRAM in every trial.

The picture of t22's global-route database (``img/t22_trunks.png``,
``flow/report/picture.tcl``) shows its cells and the routed trunks, Metal4
upright and Metal5 across, spread with the registers over the north band,
the centre and the east lane channel.

Open
----

- No trial has been routed in detail or through the ECO rounds, and
  sign-off has not run on any, so power, setup at slow after extraction,
  the slew pins and the trunk report are not known for the gated RTL. t22's
  global-route database is the one to take on.
- u_prev0's clock pins run 0.64 ns ahead of the registers' mean in t22,
  past the architecture's 0.5 ns, since each step passes a whole buffer.
- 13 gates in t21 and t22 stay over the tolerance where the net above has
  eight loads.
