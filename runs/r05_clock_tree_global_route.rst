r05: clock trees and global routing
===================================

Commands: ``make cts NUM_CORES=8`` and ``make grt NUM_CORES=8`` on the
placement of the committed RTL (4a40dba) with the flow of d01302c, that is
without gain buffering and with the placer's step coefficient at 1.0. The
placement is the one whose figures stand in r04's follow-up table below.

Placement
---------

Without gain buffering the reworked RTL placed with less wire and closed
closer than r04, so the flow dropped it.

=============================== ================== ==================
figure                          r04 (gain buffers) placement of r05
=============================== ================== ==================
slow setup WNS, TNS             -0.061, -0.158 ns  -0.026, -0.203 ns
buffers                         8,372              7,755
global route, total usage       45.3%              27.0%
global route overflow           2,134              0
=============================== ================== ==================

Clock trees
-----------

The tree builder made 52 clock nets' trees with sg13g2_buf_16 at a cluster
size of 8 and 100 um between buffers::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 4264
    [INFO CTS-0100]  Leaf buffers 639
    [INFO CTS-0102]  Path depth 13 - 14
    [INFO RSZ-0094] Found 324 endpoints with setup violations.
        final |   8 | 189 |   66 | 0 | 73 | +0.1% | 0.001 | -162.2 | 0.0 | 0 | u_uf/find_parent_pin\[1\]$_DFFE_PN0P_/D
    [INFO RSZ-0046] Found 1591 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1667 hold buffers.
    clock trunks: 729 nets on the clock_trunk rule, 1180 leaf nets without

The first pass of the trunk rule counted 1,210 trunk nets, because the tree
builder's 411 dummy loads (buffers with nothing on their output) made leaf
nets look like trunks. Such buffers no longer count.

flow/report/timing.tcl on the tree (placement parasitics, one corner a
session): slow setup WNS -0.094 ns (recovery from u_rst_core/stage3 to
u_neighbor/skid[61]), TNS -0.227 ns; fast hold +0.054 ns. Insertion delay
reaches 2.74 ns at the slow corner, and a clock gate's CLK pin is clocked
1.26 ns after the root, so the enable paths into gates lose up to 1.5 ns to
skew. The worst data slews are six clock-gate enables in u_sync (1.09 to
1.42 ns), each a nor3_1 driving 335 um to its gate.

Global routing
--------------

The first run repaired timing at global route and stopped::

    final | 12 | 134 | 12 | 0 | 19 | +0.0% | -0.059 | -144.1 | -0.4 | 13 | u_acc_lane2/pin_word\[4\]$_DFFE_PN0P_/D
    [INFO RSZ-0046] Found 204 endpoints with hold violations.
    [INFO DPL-0035]  u_acc0/hold11306
    [ERROR DPL-0036] Detailed placement failed.

The setup repair started at -1.931 ns, on scan_en paths into ring_clk
registers that the flow leaves free so that shift paths get hold repair. A
hold buffer for an SRAM pin of u_acc0 could not be legalized next to the
east fence, which is 61% full after the tree. The flow now skips repair at
global route (SKIP_INCREMENTAL_REPAIR) and leaves what routing misses for the
ECO stage on the routed database. The second run::

    macro antennas: 2108 diodes at the SRAM pins and the gates they drive
    Total          1651549        492839           29.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4664354 um
    [INFO GRT-0015] Inserted 174 diodes.
    [INFO ANT-0002] Found 0 net violations.

=============================== ==========================================
figure                          value
=============================== ==========================================
global route usage              Metal2 51.9%, Metal3 48.5%, Metal4 22.8%, Metal5 17.7%
overflow                        0
wire                            4,664,354 um
antenna diodes                  2,108 at the SRAMs, 179 by repair
design area                     1,851,900 um2, 62% of the core
=============================== ==========================================

Not checked at this stage: the trunk wiring (it needs detailed routes) and
timing with global-route parasitics after the second run.
