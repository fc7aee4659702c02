r09: repair on global-route parasitics, two ECO rounds, hand-off views
======================================================================

Commands: in a fresh clone of d333890 whose build folder got the r08
clean-checkout databases up to the clock tree (synthesis to ``4_cts.odb``
are unchanged since r08), ``make eco NUM_CORES=10``, then ``make views``,
``bash scripts/signoff.sh`` with ``NUM_CORES=10``. Other runs shared the
machine (trials on 3 and 4 threads). The measurements below that name the
r08 base layout are probes on its routed database with sign-off's
parasitics of it (``build/eco_parasitics``); they use the flow's libraries
(the kit's cell library), where sign-off reads the flow platform's copy of an
earlier release, so their slack reads about 0.1 ns worse than sign-off's.

Why the base layout ended with 390 slew pins
--------------------------------------------

The base flow repaired after the tree on placement parasitics and never
again before routing (``SKIP_INCREMENTAL_REPAIR = 1`` since r05). We loaded
r08's global-route database, estimated its parasitics from the global
routes, and compared with sign-off's extraction of the same cells once
routed:

================================ ================ ================
figure, slow corner              global route     extracted
================================ ================ ================
setup WNS (scan_en 0)            -0.137 ns        -0.357 ns
slew violations                  61               425
================================ ================ ================

Of sign-off's 387 slew pins, the estimate put 49 over 1.0 ns, 167 over 0.8,
245 over 0.7 and 313 over 0.6. Nets over 0.1 pF carried 1.20 times the
estimated capacitance once extracted. A least-squares fit of the extracted
wire capacitance on routed length per layer (26,722 nets over 20 um) gave
0.14, 0.17, 0.17 and 0.18 fF/um on Metal2 to Metal5 against the platform's
0.169, 0.183, 0.166 and 0.086: Metal5, which runs here between the macro
grid's Metal5 straps and under the TopMetal1 straps, has twice the
capacitance that the flow assumes. Nets routed mostly on one layer confirm
it (extracted over estimated capacitance, median): Metal2 0.84, Metal3 0.93,
Metal4 1.06, Metal5 2.04. Several of sign-off's slew pins sit on
such nets: u_emitter/_0520_ runs 844 um on Metal5 (0.076 pF estimated,
0.187 pF extracted), u_emitter/_0715_ 306 um.

Sign-off's 20 worst setup endpoints on that layout, with the slack that the
global-route estimate gives them, with the platform's Metal5 and with
1.80e-4 pF/um (ns):

============================== ========= ========= =========
endpoint register              extracted  platform    Metal5
============================== ========= ========= =========
u_emitter/found_label[2]          -0.357    +0.633    +0.150
u_emitter/found_label[0]          -0.309    +0.499    +0.204
u_uf/free_label[1]                -0.210    +0.118    -0.056
u_uf/free_label[8]                -0.171    +0.154    -0.019
u_uf/free_label[3]                -0.171    +0.120    -0.053
u_uf/free_label[5]                -0.156    +0.126    -0.047
u_uf/free_label[2]                -0.139    +0.285    +0.077
u_uf/free_label[4]                -0.137    +0.180    +0.007
u_uf/free_label[6]                -0.136    +0.186    +0.012
u_uf/cand_drop[0]                 -0.132    +0.219    -0.042
u_uf/free_label[7]                -0.113    +0.205    +0.032
u_uf/held_label[1]                -0.096    -0.080    -0.378
u_uf/cand_drop[1]                 -0.073    +0.280    +0.144
u_uf/free_map[378]                -0.066    +0.297    +0.015
u_emitter/found                   -0.065    +0.288    +0.047
u_uf/find_address[6]              -0.058    +0.227    +0.110
u_uf/s10_label_free[0]            -0.054    +0.317    +0.150
u_uf/held_label[10]               -0.053    +0.089    -0.130
u_uf/cand_error[1]                -0.053    +0.221    +0.103
u_emitter/found_label[1]          -0.048    +0.535    +0.296
============================== ========= ========= =========

On sign-off's 40 worst endpoints (the first 20 above) the estimate read
0.29 ns better than the extraction (median), 0.48 ns at the 90th percentile
and 0.99 ns at worst (found_label[2]). With Metal5 at 1.80e-4 pF/um the
gap falls to 0.15, 0.22 and 0.51 ns.

Repair at global route
----------------------

``flow/route/repair.tcl`` now runs at the end of global routing (the stock
incremental repair stays off, since it times setup with scan_en free). It
repairs slew and capacitance with margins of 40% and 20%, setup with scan_en
held low and hold with it free, routes the changed nets again, and then
repairs antennas. The stock antenna repair ran ahead of the hook in the
first try, and repair_design stopped on its diodes and jumpers::

    grt repair before: setup -0.137 ns, hold -0.114 ns, 61 slew and 2 capacitance violations
    [ERROR EST-0104] inconsistent parasitics state

With the stock antenna repair off (``SKIP_ANTENNA_REPAIR = 1``) the step ran
in 19 min on 8 threads, 9 min of it in the hook::

    [INFO RSZ-0034] Found 505 slew violations.
    [INFO RSZ-0039] Resized 339 instances.
    [INFO RSZ-0038] Inserted 172 buffers in 186 nets.
    grt repair after repair_design: setup -0.200 ns, hold -0.114 ns, 0 slew and 0 capacitance violations
    [INFO RSZ-0099] Repairing 39 out of 391 (10.00%) violating endpoints...
    [INFO RSZ-0032] Inserted 76 hold buffers.
    [INFO GRT-0015] Inserted 103 diodes.
    grt repair after: setup 0.274 ns, hold 0.050 ns, 0 slew and 0 capacitance violations

r09 ran with the platform's Metal5 capacitance and the 0.5 ns setup margin.
The corrected Metal5 value and the 0.25 ns margin (22fa13c) came from the
measurements above while r09 was routing, and were tried at global route
only: on the same tree-stage database the estimate read -0.383 ns and 186
slew violations before repair, and +0.245 ns, +0.050 ns and none after
(625 resized, 436 buffers from repair_design, 87 buffers and 109 hold
buffers from the timing repairs). That database was not routed.

Routed base layout
------------------

Detailed routing took 61 min on 10 threads and ended with 0 violations after
the antenna round; the final report 5 min. Sign-off's parasitics of the base
layout, timed by sign-off's parasitics item (its own timing reports):

=================== =================== =================== ===========================
figure              r08 base            r09 base            note
=================== =================== =================== ===========================
setup, slow         -0.255 ns           -0.097 ns           func; scan_shift +17.4 ns
hold                -0.037 ns (slow)    +0.035 ns (fast)    both modes
slew over 1.0 ns    390 at slow         79 at slow          typical and fast 0
design area         1,849,118 um2       1,853,892 um2       62%
=================== =================== =================== ===========================

The 79 pins left are on nets that run mostly on Metal5, as the fit above
predicts (u_uf/_27836_ 1.259 ns, u_uf/_31348_, u_emitter/_2331_ 1.216 ns,
u_uf/_17147_), and on long nets of the accumulator lanes and the union-find
(u_acc_lane2/s14_word[23], u_uf/acc_column[7]).

Two ECO rounds
--------------

The ECO stage now runs twice. The first round repairs the base layout
against sign-off's parasitics of it, the second repairs the first round's
layout against its own (d1e5ae7), since every slew pin that r08 left was on
a net that its ECO had added and only estimated. The ECO's own lines (flow
libraries, sign-off's parasitics; new nets loaded from their pins'
half-perimeter)::

    round 1 before   setup -0.245 ns (TNS -2.0 ns, scan_en 0), hold -0.036 ns, 82 slew and 0 capacitance violations
    round 1 pass 4   setup 0.100 ns (TNS 0.0 ns, scan_en 0), hold 0.051 ns, 24 slew and 0 capacitance violations
    round 1 repair   84 cells added, 83 cells resized or moved
    round 1 trunks   681 nets, 0 without wire, 100244 um before routing, 100438 um after
    round 2 before   setup -0.046 ns (TNS -0.1 ns, scan_en 0), hold 0.045 ns, 17 slew and 0 capacitance violations
    round 2 pass 4   setup 0.105 ns (TNS 0.0 ns, scan_en 0), hold 0.050 ns, 6 slew and 0 capacitance violations
    round 2 repair   9 cells added, 8 cells resized or moved

Round 1 took 53 min on 10 threads, three detailed routes of about 15 min
each (two of them for antenna diodes), and its final report 5 min. Sign-off's
timing of the round 1 layout (from its parasitics item): setup +0.106 ns at
slow, hold +0.066 ns at fast, 17 slew pins at slow, none at typical and
fast. Six of the 17 were the loads of wire11522, a buffer that round 1 had
added to the accumulator lanes' s13_label[5] net (1.55 ns; in r08 the same
net's wire11306 reached 1.59 ns), nine the scan_en branch of fanout11469,
a buffer of round 1 (1.03 ns), and two u_emitter/_2779_ (1.07 ns).

Sign-off of the final layout
----------------------------

``make views`` wrote the hand-off views of the round 2 layout into views/
(the LEF came out unchanged, the Liberty files with the new timing), and
``scripts/signoff.sh`` ran sign-off and the own checks on it. Sign-off took
21 min on 10 threads and ended::

    SIGNOFF OPEN lidar_seg (not signed off): 29 passed; open: electrical, record; not applicable: frozen, levels, faults

==================== ============================== ==============================
check                r08 (ECO layout)               r09 (round 2 layout)
==================== ============================== ==============================
setup, slow          +0.044 ns                      +0.045 ns (u_uf/parent0_pin[1] to
                                                    u_uf/cand_drop[0])
hold                 +0.066 ns fast                 +0.066 ns fast, +0.158 ns slow
slew over 1.0 ns     28 pins at slow                6 pins at slow, worst 1.518 ns;
                                                    typical and fast 0
rebuilt, goals       not configured                 pass (4 views; die 3,130,043 um2
                                                    against at most 3,131,000)
routing, DRC, LVS    pass                           pass; 3,522,218 um, 0 violations
IR drop, power       0.124%, 58.8 mW                0.127% (1.53 mV), 58.8 mW
placed cells, area   63,320, 1,851,858 um2          63,519, cell 962,265 um2 and
                                                    macro 893,358 um2, 62.4%
trunk report         274 of 681 nets, 561 faults    279 of 681 nets, 579 faults
==================== ============================== ==============================

The six slew pins are one net: wire11522, a buffer that round 1 added in
the accumulator lanes, drives s13_label[5] of lanes 0 and 1 and a mux of
each lane (1.518 ns at u_acc_lane2/_2313_/A1). Round 2 read the net's own
parasitics and repair_design still left it (its ``pass 4`` line counts the
same six), presumably because the driver's slew is fine and the load pins'
slew comes from the wire's resistance, which its buffering estimate does not
see. r08 had the same net over the limit through wire11306. A buffer
inserted by script at the far loads is the next step.

The ten worst setup paths at slow (func, sign-off's timing)::

    ============================ ======================== =======
    start register               end register               slack
    ============================ ======================== =======
    u_uf/parent0_pin[1]          u_uf/cand_drop[0]         +0.045
    u_uf/parent0_pin[1]          u_uf/cand_done[0]         +0.078
    u_uf/s11_state[3]            u_uf/cand_error[1]        +0.210
    u_emitter/emit_free_label[4] u_uf/free_label[4]        +0.225
    u_emitter/scan_group[2]      u_emitter/found_label[0]  +0.225
    u_uf/free_label[5]           u_uf/free_label[1]        +0.229
    u_uf/s11_state[3]            u_uf/held_label[10]       +0.236
    u_uf/s11_state[3]            u_uf/held_label[11]       +0.236
    u_uf/s11_state[3]            u_uf/cand_error[0]        +0.240
    u_uf/s11_state[3]            u_uf/held_label[8]        +0.241
    ============================ ======================== =======

The two paths that recurred in r07 and r08 are both here with margin:
u_uf/s11_state[3] to cand_error[1] (+0.210 ns, r08's worst at +0.044) and
u_emitter/scan_group to found_label (+0.225 ns, -0.255 ns on r08's base
layout). The second ends in the Metal5 nets that the estimate read at half
their capacitance. Which repair at global route moved it was not traced,
and nothing else was tried on either path. The worst path,
u_uf/parent0_pin[1] to cand_drop[0] (+0.045 ns), is the union-find's parent
read into the candidate drop flag.

Far loads: a buffer by script (trial)
-------------------------------------

After the passes, the ECO stage now reads the slew violators and gives each
group of load pins within 100 um of each other a sg13g2_buf_4 at the
group's centre (flow/eco/eco.tcl, "far loads"). It was tried as a second
round on the round 1 layout (variant ``eco2t`` in the same tree, 8 threads,
routed, then sign-off's parasitics item)::

    eco: pass 4   setup 0.105 ns (TNS 0.0 ns, scan_en 0), hold 0.050 ns, 6 slew and 0 capacitance violations
    eco: far loads: 1 nets, 2 buffers
    eco: far loads setup 0.105 ns (TNS 0.0 ns, scan_en 0), hold 0.050 ns, 3 slew and 0 capacitance violations

=================== ====================== ======================
sign-off's timing   round 2 (final, r09)   round 2 with far loads
=================== ====================== ======================
setup, slow         +0.045 ns              +0.042 ns
hold, fast          +0.066 ns              +0.066 ns
slew pins, slow     6, worst 1.518 ns      3, worst 1.406 ns
=================== ====================== ======================

The lane loads are off the long wire now, but the wire itself is left:
wire11531, the buffer that this round's repair_design put on the net, drives
the two new buffers at 1.404 ns from its output, and their inputs see
1.406 ns. repair_design sized that buffer against the half-perimeter load of
its new net. The driver side of such a net needs the same treatment (a
larger buffer or one at the midpoint), which was not tried. The trial layout
was not signed off as a whole, and the final layout of r09 is the one
without far loads.

Clock trunks: routed first, then lost to the signal route
---------------------------------------------------------

Trials on r08's global-route database (4 threads, the project's trunk
measurement unchanged) split the Metal2/3 wire of the r08 base layout (235
failed nets, 499 faults) into 100 pieces that link two or more pins of a
net (1,818 um, 1,072 um of it clknet_7_12_0_clk_regs and 224 um
clknet_7_5_0_clk_regs, both left as routed globally because a lift would
cross u_prev1) and 197 that step off one pin and climb (886 um). Every trunk
pin had an access point (``#stdCellPinNoAp = 0``), and sg13g2_buf_16 already
has the widest pin of the buffers, so pin access and buffer size are not the
cause. The router uses Metal2/3 wherever that is cheaper than a second via
stack, and the guide cut-back cannot stop it, since the router widens every
guide to whole 7.2 um gcells.

========================================================== =========== ======== ===========
trial                                                      failed nets faults   time
========================================================== =========== ======== ===========
t0: trunk nets alone, guides as now                        223         441      9 min
t1: trunk nets alone, Metal4 as lowest routing layer       0           0        11 min
t3a: whole database, trunk pass as t1 first                0           0        19.5 min
t5: t3a's database, signal route in a session of its own   202         780      79 min
========================================================== =========== ======== ===========

t1 leaves a bare via stack at each pin and 100,253 um of trunk wire, all at
double width. A signal route after it in the same session stalled in its
first iteration (stopped after 21 min). In a session of its own (t5,
64 iterations, 0 violations at the end) the router tore up and rerouted
the trunks it found, on Metal2 and Metal3, and left 96 of them open by the
report's measure (``clk: 245.52 um of wire for pins 1170.97 um apart, so the
net is open``). So the trunk pass ahead of the signals was not adopted. The
next try is a trunk-only pass on the routed database, with the signal wires
in place as obstructions, at the end of the ECO stage.

Own checks on the final layout
------------------------------

============== ======================================================================
check          result
============== ======================================================================
targets        check_floorplan 146 passed, 0 failed
scan-shift     pass, all nine chains
xcheck         pass
trunk-report   FAIL, 681 trunk nets, 279 failed, 579 faults
clock-slew     PASS at every mode and corner, 10,316 pins, 0.159 ns worst (slow)
port-clocks    clk 213 port registers, 1.873 to 2.045 ns at slow (mean 1.903),
               0.869 to 0.938 ns at fast; ring_clk 53, mean 0.904 and 0.400 ns
handoff-read   pass; the LEF (261 pins) and the three Liberty files load
============== ======================================================================

What was not run or did not work
--------------------------------

- The stages up to the clock tree were copied from r08's clean-checkout
  build, not run again; ``make signoff`` from a clean clone at one commit
  in one piece is still to be run.
- The Metal5 capacitance and the 0.25 ns global-route margin (22fa13c) were
  tried at global route only.
- The slack figures in the estimate-against-extraction tables come from
  probes with the flow's libraries, not from sign-off.
- The trunk-first route (t5) ran on r08's databases, not r09's. A trunk-only
  reroute of the final layout with the signal wires in place (t6, guides of
  the other nets cleared, Metal4 as lowest layer, 5 threads) had not
  converged after an hour: 3,237 violations after the first iteration, 527
  after the third and 380 after the sixth. It was stopped with the session.
