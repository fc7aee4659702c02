r04: placement of the reworked RTL
==================================

Command: ``make place NUM_CORES=8`` (FLOW_VARIANT base) from an empty build
folder, on the RTL with the shortened front end, the reworked back end and
the parent copy 1 read-ahead. 7 min 19 s.

=============================== ==========================================
figure                          value
=============================== ==========================================
synthesis, logic cells          47,525 (661,403 um2); 4,037 buffers apart
flops, clock gates              6,159, 50
core, die                       2,127.36 x 1,398.60 um, 2,167.68 x 1,443.96 um
aspect, utilization             1.501, 52.26% at the floorplan
after placement and repair      57% (cells, repair buffers and macros)
scan chains                     8 of 740 to 746 flops on clk, 1 of 115 on ring_clk
slow setup, func                WNS -0.061 ns, TNS -0.158 ns
fast hold, before hold repair   WNS -0.187 ns, TNS -16.3 ns
check_floorplan.py              146 passed, 0 failed
=============================== ==========================================

The tool's lines::

    timing: slow setup worst slack -0.061 ns, TNS -0.158 ns
    timing: fast hold worst slack -0.187 ns, TNS -16.275 ns
    check_floorplan: 146 passed, 0 failed

Slow setup is within the 0.42 ns (5% of the period) that the trial netlist
allows before the clock tree. The hold misses sit at SRAM inputs with ideal
clocks and are for the hold repair after the clock tree. The rework added
about 7,100 logic cells over r01 (carry-save stages, replicated enables,
registered decisions), so the outline grew from 2,087.5 x 1,372.1 to
2,127.4 x 1,398.6 um at the same 52%.

Not yet run: clock tree, routing, the trunk rule, IR drop and the whole
sign-off. Shift-mode timing (40 ns) was not reported.
