r17: release 1.2 with r16's fixes (in progress)
===============================================

Run r17 takes the flow of 60adabe, which fixes r16's three sign-off
misses, from r16's placement on. It runs as ``make signoff NUM_CORES=12``
in a clone of the working commit, with synthesis, floorplan and placement
copied from r16's clean clone. Those stages' inputs are the same at both
commits, and r16's placement is the one a clean clone builds. So this run is
not a closure run; it is the layout whose hand-off views a closure run
will be held to. It was started at 04:03 on 2026-12-27 and was still in
detailed routing when this record was written.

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

Not run yet
-----------

Detailed routing, both ECO rounds, the hand-off views, sign-off and the own
checks of this layout. The ECO's slew margin has not been through a round.
