r07: second layout, ECO stage and whole sign-off run
=====================================================

Commands: ``make picture NUM_CORES=8`` on a fresh build folder (flow of
4e92935 from synthesis to the final database of the base variant, then the
ECO stage), and ``signoff run signoff/lidar_seg.toml -D variant=base -j 4
--out build/signoff_base`` on the base layout. The RTL is the frozen one
(4a40dba).

What changed from r06: the top SRAM of each stack stands 5.04 um above the
one below it; unbuffered scan ports get a port buffer at stitching; the lane
fences are dissolved before global routing; trunk nets' guides below Metal4
are cut back to their pins before detailed routing; the SRAM clock pins are
advanced after the tree; setup is repaired after the tree with a 0.5 ns
margin; and the routed database goes through a scripted ECO stage.

Base flow
---------

================================ ============================================================
stage                            figure
================================ ============================================================
synthesis                        47,525 logic cells, 661,403 um2, as r04 (1 min 21 s)
placement, repaired              setup -0.047 ns, TNS -0.200 ns (placement parasitics, ideal clocks)
SRAM clock advance               30 delay buffers removed; every SRAM clock pin at 2.076 to 2.155 ns
                                 against a register mean of 2.566 ns, but u_prev1 at 2.598 ns
tree, repaired                   setup +0.248 ns with placement parasitics (546 resized, 174
                                 buffers), 1,489 hold buffers; 61% utilization
global route                     overflow 0; worst slack -0.77 ns by the flow's estimate
detailed route                   0 violations after 13 iterations, antenna repair included
                                 (15242 3003 2478 10 0 | 442 33 25 0 | 173 7 2 0), 59 min on
                                 8 threads; 3,508,542 um of wire; 62% utilization
trunk guides                     681 trunk nets: 27 lifted whole to Metal4/5, 40 pins bridged,
                                 2 left as routed globally (a lift would cross a macro)
================================ ============================================================

Stage times on 8 threads: global placement 12 min, resizing 5 min, detailed
placement and its repair 6 min, tree and repair 12 min, global route 8 min,
detailed route 59 min, final report 5 min.

Sign-off on the base layout
---------------------------

The verdict was ``SIGNOFF FAIL lidar_seg (not signed off): 22 passed;
failed: structure, routing, drc, lvs, clocks; open: slack, electrical,
record``, in 33 min on 4 jobs. routing, drc, lvs and clocks failed only
because their pending rows of r06 had nothing left to hold: the supply short
on Metal4, the 2,210 DRC violations where the stacked SRAMs abutted, the LVS
short at the tie cell and the clock pin slew are all gone.

=========== ====== ==========================================================================
check       result figure
=========== ====== ==========================================================================
slack       open   slow setup -0.262 ns, u_emitter/scan_group[3] to u_emitter/found_label[2],
                   11 endpoints, 0.753 ns in all; hold -0.034 ns at slow (func and
                   scan_shift), u_prev_lane/write_data[2] to u_prev1/u_macro/B_DIN[2], 2 endpoints
electrical  open   357 pins over the 1.0 ns slew limit at slow, worst
                   u_sync/g_beam[0].u_gate/u_cell/GATE 1.958 ns; 2 at typical
structure   fail   9 undriven nets (the scan_in port buffers' inputs) and 9 nets with
                   drivers that can fight (scan_in[8:0])
=========== ====== ==========================================================================

structure: the scan port buffers of r07 moved each port onto a new net and
left the port's name on the buffer's far net. The netlist writer then ties
that net to the port, so ``scan_in[0]`` is driven by both the port and the
buffer, and the buffer's input hangs. Stitching now keeps the port's name on
the port's net (flow/place/scan_stitch.tcl), and the ECO stage renames the
nets of a database made before that (flow/eco/port_nets.tcl), with the
connectivity unchanged.

Slack: the worst setup paths run from u_emitter/scan_group through a chain
of five sg13g2_buf_1 fanout buffers (0.4 to 0.56 ns each) to the emitter's
label search. The flow's own extraction put setup at -0.361 ns with
sign-off's parasitics loaded (scan_en held at 0); sign-off read -0.262 ns.

ECO stage
---------

The ECO stage read sign-off's parasitics of the base layout (``signoff run
--only parasitics -D variant=base``) and repaired against them::

    before   setup -0.361 ns (TNS -4.4 ns, scan_en 0), hold -0.090 ns, 392 slew and 0 capacitance violations
    repair: 147 cells added, 140 cells resized or moved

repair_design resized 64 cells and added 55 buffers; setup repair reached
+0.019 ns (78 cells upsized, 39 pin swaps; rebuffering failed with
RSZ-0075); hold repair added 92 buffers. The new and resized cells were
legalized with every other cell locked.

First try: every signal wire was cleared and drawn again, which took 45 min
with three antenna rounds. The flow's own extraction then read::

    after    setup -0.877 ns (TNS -11.0 ns, scan_en 0), hold 0.052 ns, 120 slew and 0 capacitance violations

and the stage stopped before writing its database, on a line of the script
that had been edited while it ran (``invalid command name "ds"``).

Second try: only the wires of nets on added, resized or moved cells and of
nets that reach an SRAM pin or a port were cleared (2,283 nets), and the
trunk nets, which carry the clock_trunk rule, were left alone. Detailed
routing converged in 61 min with four antenna rounds (4328 920 763 0 | 483
42 25 0 | 118 20 12 0 | 143 14 16 0)::

    routing: wires of 2283 signal nets cleared for detailed routing
    port nets: 9 renamed
    after    setup -0.938 ns (TNS -12.5 ns, scan_en 0), hold 0.031 ns, 108 slew and 0 capacitance violations

The trunk report on that layout showed the clock trunks gone: of 681 trunk
nets, 206 had no wire left but their vias, and most of the rest a fraction
of it (``clk`` 10.9 um of 1,172 um). The report passed those nets, since it
judged only the layers and widths of the wire there was. It now fails a
trunk net whose wire is shorter than 90% of the gaps between its pins: on
the ECO layout it finds 679 such nets, on the base layout none. The cause of
the lost wires was not found. A probe on the stage's input (load,
remove_fillers, global_route -start_incremental and -end_incremental, no
repair) kept all 681 trunk nets' 45,486 wire items, and the input has guides
on 60,652 of 60,852 signal nets, the trunks included. So the wires went in
detailed routing or in the legalization of the repaired cells; which was not
read, since the database before detailed routing was not saved. Both "after" figures come from the
flow's extraction of a layout with open trunks, so they say nothing about
the repair. The sign-off run on the ECO layout was stopped once the trunks
were seen open.

The signed layout is therefore the base flow's. Sign-off, the picture and
the own checks read it, and ``make eco`` stays a separate stage until its
routing keeps the trunks.

Port net names
--------------

The base layout's final report was written again (``do-6_report`` with the
new PRE_FINAL_REPORT_TCL hook, flow/hooks/pre_final_report.tcl), which gave
the nine scan_in port nets their ports' names, and the GDS was merged again.
The routed database is otherwise that of the base flow above.

Sign-off on the final layout
----------------------------

``signoff run signoff/lidar_seg.toml -j 10 --out build/signoff`` on the base
layout with the renamed port nets, 20 min::

    SIGNOFF FAIL lidar_seg (not signed off): 23 passed; failed: routing, drc, lvs, clocks; open: slack, electrical, record

routing, drc, lvs and clocks failed only on their r06 pending rows, which
held nothing any more and are now removed. structure passes. Slack and
electrical are as on the base layout above: setup -0.262 ns on 11
endpoints, hold -0.034 ns on two u_prev1 data inputs at slow, 357 pins over
the slew limit at slow and 2 at typical. bench 15 of 15, gatesim 22 of 22,
mutants and coverage pass, and so do equivalence, crossings, antennas, grid,
macros, power, IR drop, corners, parasitics, SDC, constrained endpoints and
exceptions. DRC runs the deck's main rule set only (``extra_rules =
false``).

The project's own checks
------------------------

========================= ====== =============================================================
check                     result figure
========================= ====== =============================================================
check_floorplan.py        fail   145 passed, 1 failed: u_prev_lane/write_data[30] outside the
                                 west lane channel (moved 1.44 um east after the fences went)
scan-shift                pass   9 chains of 746 (7), 740 and 115 flops, 6,077 scan flops, 64 s
xcheck                    pass   control outputs known through 1,934 core and 410 ring cycles
trunk-report              fail   234 of 681 trunk nets with wire on Metal2/3 off their pins
                                 (1,169 um Metal2, 2,069 um Metal3, 549 um of it pin access)
clock-slew                pass   worst 0.162 ns at slow, 0.130 ns at fast, 10,316 pins
port-clocks               report clk port registers 1.874 to 2.049 ns at slow (mean 1.903)
========================= ====== =============================================================

Each check's ``-bad`` target failed on its planted fault, as it must. The
xcheck pass follows the 20-cycle minimum core reset of fee806c. Against r06
the trunk faults fell from 393 nets and 11.9 mm to 234 nets and 3.2 mm; most
of what is left are pieces of 1 to 2 um where the router stepped off a pin
on Metal2 or Metal3, and one net, clknet_7_12_0_clk_regs, runs 1,072 um on
Metal2/3 with none on Metal4/5.
