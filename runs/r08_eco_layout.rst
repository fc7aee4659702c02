r08: ECO stage that keeps the trunks, and the flow rebuilt from a clean checkout
================================================================================

Commands: ``make signoff NUM_CORES=8`` in a fresh clone of aef5f43 with an
empty build folder (the base flow as committed, then sign-off and the own
checks on the base layout); ``make eco NUM_CORES=7`` in the same tree after
pulling the ECO commits; then ``make signoff`` there again on the ECO layout.
ECO tries on the r07 base layout ran as ``make .../eco2/6_final.gds
ECO_VARIANT=eco2`` in the working build. The RTL is the frozen one (4a40dba).

Clean-checkout rebuild of the base flow
---------------------------------------

``make signoff`` from the clean clone ran 160 min on 8 threads, with other
runs on the machine part of the time: flow 117 min (global placement 12,
resizing 6, detailed placement 6, tree 11, global route 7, detailed route
65, final report 7), sign-off 29 min, own checks 13 min. It ended ``10
passed, 2 failed`` (targets, trunk_report), sign-off's verdict being
``SIGNOFF OPEN lidar_seg (not signed off): 27 passed; open: slack,
electrical, record``.

The layout is not r07's: the global placement's database differs
(floorplan identical), because scan stitching was changed after r07 was
placed (356df97 keeps the port names on the scan port nets; r07's database
got them by a rename afterwards). Its figures:

=================== ==========================================================================
check               figure (clean-checkout base layout)
=================== ==========================================================================
setup, slow         -0.255 ns, u_emitter/scan_group[3] to u_emitter/found_label[2], 7
                    endpoints, 0.570 ns in all (r07: -0.262 ns, 11, 0.753 ns)
hold, slow          -0.037 ns, u_prev_lane/write_data[2] to u_prev1/u_macro/B_DIN[2], 2
                    endpoints, func and scan_shift (r07: -0.034 ns)
slew                390 pins over 1.0 ns at slow (worst u_prev_lane/_246_/B, 2.057 ns), 6 at
                    typical (r07: 357 and 2)
routing, DRC, LVS   pass
check_floorplan.py  145 passed, 1 failed: u_prev_lane/write_data[30] outside the west lane
                    channel, as in r07
trunk-report        fail, 235 of 681 trunk nets, 499 faults (r07: 234)
other own checks    scan-shift, xcheck, clock-slew, port-clocks pass; every -bad target fails
                    on its planted fault
=================== ==========================================================================

What cut the trunks in r07's ECO
--------------------------------

A probe on the base layout counted the trunk nets' wire after each step
that the ECO stage runs after routing::

    count load:    681 nets, 0 without wire, 100,246 um
    count fill:    681 nets, 0 without wire, 100,246 um   (remove_fillers, filler_placement)
    count connect: 681 nets, 0 without wire, 100,246 um   (global_connect, check_placement)
    count extract: 681 nets, 4 without wire, 30,944 um    (extract_parasitics)

``extract_parasitics`` in this OpenROAD cuts the wires of nets that carry a
non-default rule, in memory; the SPEF that it writes is whole (the clock
nets' capacitance in the own checks' SPEF equals sign-off's). The r07 ECO
extracted for its "after" figures and wrote its database after that, so the
trunks went out open. Sign-off and the own checks extract from a copy and
never write it back. The ECO stage now writes its database first.

The r07 record put the loss in detailed routing; that was wrong. The stage
now also counts trunk wire before and after detailed routing and stops if
the trunks lose wire (FLW-992); the count, run on r07's ECO database, finds
206 trunk nets without wire and 15,652 um in all.

ECO tries on the r07 base layout
--------------------------------

First try (trunk nets routed again from their guides, database written
after the extraction): detailed routing converged (5098 706 529 1 1 0 |
451 54 39 0 | 252 20 14 0), with 100,439 um of trunk wire after routing; the
database held 30,451 um. This is how the extraction was found.

Second try (31f67ed: database written before the extraction; lane cells
returned): the trunks held, 100,441 um after routing and 97,206 um at
double width in the trunk report. Sign-off's slack item on this layout read
setup -1.318 ns, u_uf/parent0_pin[0] to u_uf/cand_drop[0], 51 endpoints,
21.96 ns in all. The path runs through fanout11204, an sg13g2_buf_1 that
repair_design added and that drives 0.247 pF once routed (1.305 ns). With
sign-off's parasitics read, the nets that the repairs add have none
(EST-0027), so the repairs saw that buffer unloaded. The run was stopped
after the slack item.

Placement estimates under the parasitics files (f703e56) stop the resizer
(EST-0104, inconsistent parasitics state, in probes with and without
incremental global routing); the ECO stage died at its first repair in both
trees. 7040b3c instead sets a wire load on each new net from its placed
pins (half-perimeter times 0.173 fF/um times 1.12) and repairs again. A
probe after repair_design alone: setup -0.506 ns with the new nets bare,
-1.805 ns with their 55 loads (4.3 pF). Third try, stopped at detailed
routing::

    pass 1   setup -1.191 ns (TNS -26.8 ns, scan_en 0), hold 0.050 ns, 131 slew and 0 capacitance violations
    pass 2   setup -0.642 ns (TNS -5.5 ns, scan_en 0), hold 0.050 ns, 66 slew and 0 capacitance violations

The second pass's own 8 new nets were bare while it ran, so abdcf4d repeats
the passes until one adds no net, four at most.
A fourth try on the r07 base layout (abdcf4d) read setup +0.101 ns after
its fourth pass and was stopped in detailed routing, to give the machine to
the clean-checkout run below.

ECO on the clean-checkout layout
--------------------------------

``make eco NUM_CORES=7`` (commit abdcf4d) on the base layout above, 76 min
with other runs on the machine (sign-off's parasitics 3 min, repairs 9 min,
detailed routing with two antenna rounds 56 min, final report and GDS 7
min). The stage's own log (eco.txt)::

    before   setup -0.357 ns (TNS -3.6 ns, scan_en 0), hold -0.093 ns, 427 slew and 0 capacitance violations
    lane cells: 1 moved into their channels
    wire loads: 137 new nets, 4.292 pF in all
    pass 1   setup -0.898 ns (TNS -18.9 ns, scan_en 0), hold 0.050 ns, 94 slew and 0 capacitance violations
    wire loads: 142 new nets, 4.479 pF in all
    pass 2   setup -0.636 ns (TNS -5.0 ns, scan_en 0), hold 0.050 ns, 60 slew and 0 capacitance violations
    wire loads: 143 new nets, 4.479 pF in all
    pass 3   setup 0.100 ns (TNS 0.0 ns, scan_en 0), hold 0.050 ns, 46 slew and 0 capacitance violations
    wire loads: 144 new nets, 4.481 pF in all
    pass 4   setup 0.100 ns (TNS 0.0 ns, scan_en 0), hold 0.050 ns, 46 slew and 0 capacitance violations
    repair: 144 cells added, 156 cells resized or moved
    routing: wires of 2283 signal nets cleared for detailed routing
    trunks before routing: 681 nets, 0 without wire, 100266 um of wire
    routing: wires of 681 trunk nets cleared, trunk guides applied again
    trunks after routing: 681 nets, 0 without wire, 100424 um of wire
    port nets: 0 renamed
    after    setup 0.274 ns (TNS 0.0 ns, scan_en 0), hold 0.047 ns, 10 slew and 0 capacitance violations

The passes: repair_design 50 buffers and 69 resized cells, then 5, 1 and
1 buffers; setup repair 51, 58 and 7 upsized cells with pin swaps; hold
repair 87 buffers in the first pass. Each pass's repair_design found 20 to
25 slew violations and left most of them. Four passes ran since each added
a net. Detailed routing: 4887 588 456 13 0 | 455 32 19 0 | 68 7 3 0. The
count of cleared nets is 2,283 in every try, on two different layouts, so
it holds only the SRAM and port nets: the nets of changed cells had no wire
left by then (not read further). The "after" line is the flow's extraction
at nominal RC, not sign-off's.

Sign-off and own checks on the ECO layout
-----------------------------------------

``make signoff NUM_CORES=14`` in the clean clone at commit 6d663c0 (the
Makefile reads the ECO layout; nothing was rebuilt): sign-off 21 min, then
the own checks::

    SIGNOFF FAIL lidar_seg (not signed off): 27 passed; failed: slack; open: electrical, record

slack failed only because its pending row (r07's misses) had nothing left
to hold; that row is now removed.

=========== ====== ==========================================================================
check       result figure
=========== ====== ==========================================================================
setup       pass   slow +0.044 ns (u_uf/s11_state[3] to u_uf/cand_error[1]), typical +1.955,
                   fast +2.706; scan_shift +17.5 ns or more
hold        pass   fast +0.066 ns (u_ring/u_toggle_sync stage1 to stage2), typical +0.126,
                   slow +0.142 ns (u_acc_lane2/wr_data[26] to u_acc2/u_macro/B_DIN[26]); same
                   in scan_shift
electrical  open   slew: 28 pins over 1.0 ns at slow in both modes, worst u_acc_lane2/_2313_/A1
                   1.592 ns; typical worst 0.937 ns; fast passes
clocks      pass   clock slew 127 ps worst at typical; port skew 0.110 ns (clk), 0.058 ns
                   (ring_clk) at slow
routing     pass   0 opens, 0 shorts of 60,996 signal nets; 3,517,900 um; 440,158 vias
drc, lvs    pass   kit deck main rule set, 0 violations; LVS 347,789 instances, 61,499 nets
power, ir   pass   58.8 mW on the workload at typical; IR drop 0.124% (VDD), 0.123% (VSS)
size        pass   47,525 logic cells; 63,320 placed cells; 62.2% utilization
=========== ====== ==========================================================================

Against r07: setup from -0.262 ns to +0.044 ns, hold from -0.034 ns to
+0.066 ns, slew misses at slow from 357 to 28, at typical from 2 to 0.

Of the 28 slew misses, the worst six (1.59 ns) are wire11306 and its loads,
a buffer that the ECO's repair_design added; fanout11211, also the ECO's,
reaches 1.02 ns. Their nets were loaded from the pins' half-perimeter,
without resistance or detours. The rest lie between 1.00 and 1.17 ns,
among them the obj_data[8] output and a scan-enable net. These would be
seen by a second ECO round against the ECO layout's own parasitics, which
was not run.

The own checks in the same ``make signoff``: check_floorplan.py 146 of 146
(the lane cell is back in its channel); scan-shift passes (9 chains, 7 of
746, 740 and 115 flops); xcheck passes (1,934 core and 410 ring cycles);
clock-slew passes (0.156 ns worst at slow, 0.121 ns at fast); port-clocks
reports clk 1.870 to 2.042 ns at slow; trunk-report fails, 274 of 681 trunk
nets (1,112 um on Metal2, 2,075 um on Metal3, 721 um of it pin access),
clknet_7_12_0_clk_regs still wholly on Metal2/3. Every -bad target failed
on its planted fault. ``make signoff`` ended ``10 passed, 2 failed``
(signoff, on the stale slack row, and trunk_report) in 34 min.

With the slack row removed, ``signoff run signoff/lidar_seg.toml --only
slack,electrical,record`` on the same layout gave slack PASS (42 of 42),
electrical and record open.
