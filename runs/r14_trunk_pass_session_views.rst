r14: the trunk pass in its own session, a whole run, and the views committed from it
=====================================================================================

Commands: ``git clone`` of commit bec65d8 into an empty folder, the
configuration's neighbour folder present for the lock comparison, then
``make signoff NUM_CORES=12`` from 04:17. The flow is r13's with the trunk
pass in a session of its own (2c2a48c) and the signal layers put back after
it (8269604). Trials of the timing models (t15, 2 to 6 threads) and one CI
run shared the machine.

The second ECO round stopped at 07:05 in its first setup repair on
RSZ-0074 (below). The clone was then moved to each fix in turn, every
tracked file dated back so that make kept the base layout and the first
round, and the second round ran again: six times in all, the last at
b0b25e0 (the record names each by its commit). So r14 is not one run in
one piece: the base layout and round 1 are bec65d8's, and the last round 2 and what follows it b0b25e0's. The
fixes change nothing in a round that meets no RSZ-0074, and round 1 met
none, so a whole run at b0b25e0 is expected to build this layout again;
the next whole run checks that through sign-off's ``rebuilt``.

Stage times
-----------

Ends of each stage from the dates of its logs.

======================================== ========
stage                                    time
======================================== ========
synthesis                                1 min
floorplan, macros, taps, grid            2 min
global placement, resizing, detailed     21 min
clock tree with its repairs              11 min
global route with its repair             16 min
trunk pass, own session                  7 min
detailed route with antenna repair       38 min
final report and GDS (base)              6 min
ECO round 1 with its final report        35 min
ECO round 2 (b0b25e0), final report, GDS 25 min
hand-off views (b0b25e0's layout)        about 40 min
sign-off, four checks (b0b25e0's layout) 13 min
own checks, one by one                   about 20 min
======================================== ========

The trunk pass ended ``trunk routing: 0 violations left by the trunk pass``
and ``trunk routing: signal layers Metal2-Metal5 again``, and the held signal
route went to 0 violations.

ECO round 2 and RSZ-0074
------------------------

Round 1 started from setup -0.098 ns and hold -0.004 ns (sign-off's
parasitics of the base layout, no slew pin), added 66 cells, resized or
moved 10, and routed with 0 violations and the 681 trunks held. On round 1's
layout sign-off's parasitics read setup -0.195 ns (TNS -4.3 ns) and 39 slew
pins: round 2 had work to do.

Round 2's first setup repair stopped with ``[ERROR RSZ-0074] Failed to build
tree from global routes for pin 'u_uf/_21785_/Y' and net 'u_uf/_15863_' at
grid (1191600, 637200): found route to 1 pins, expected 3``. The net's
guides on the database cover all four of its pins (each pin lies in two or
more guide boxes). The fixes below were tried during the run, before the
cause was known.

Trial t16, later and on a copy of round 1's layout with 3 threads, found the
cause. On a routed database ``global_route -start_incremental`` leaves the
router with no global routes at all (``grt::write_segments``: 0 nets, 0
segments; after ``grt::have_routes``, which loads them from the guides,
61,286 nets and 536,584 segments). The resizer builds a net's tree from
those routes, so without them the tree holds only the loads in the driver's
own 7.2 um GCell: ``u_uf/rebuffer9541/A`` shares (1191600, 637200) with the
driver, the other two loads lie elsewhere, hence 1 of 3. The two later stops
are the same case (``u_uf/_06035_`` with ``rebuffer9398/A``, ``u_uf/net1879``
with ``_25760_/A``). Nets with no load in the driver's GCell raise no error.
With the routes loaded the same repair builds the whole tree and stops no
more. The full global route of 42dce33 routed no net (``Routed nets: 0``)
and left the router empty, hence the same stops. Two statements made during
the run were wrong: ``rebuffer9541`` is not round 1's (it is on the net in
the base layout from the clock tree on), and round 1's ``RSZ-0075
makeBufferedNet failed`` on the same driver is not this fault (it comes the
same with and without the routes loaded; its cause was not found).

Loading the routes right after the incremental start (``grt::have_routes``,
and an error if it finds none) ran round 2 through the ORFS target in 38
min with no RSZ-0074: 4 cells added, 7 resized or moved, detailed route with
0 violations, 681 trunks held, the flow's own extraction setup +0.195 ns and
hold +0.051 ns. No sign-off was run on that layout. The change alters every
ECO round (the incremental route now also sees the other nets' usage), so
it is held back from the flow until a whole run can follow it; the
placement-source fallback of b0b25e0 stays until then.

============ ================================================== ==========================
commit       change                                             outcome in round 2
============ ================================================== ==========================
f50fe62      repeat the setup repair with -skip_buffering on    the repeat stopped at
             RSZ-0074                                           iteration 43 (setup +0.099
                                                                ns) on u_uf/_06035_
0dee4c7      repeat without buffering, cloning and the last     pass 1 ended at setup
             gasp; on a second RSZ-0074 go on from the          +0.079 ns, 0 slew pins;
             repair's changes                                   pass 2's repair_design
                                                                stopped on u_uf/net1879
eead1ac      repair_design and the hold repair also go on past  round ended with 2 cells
             RSZ-0074                                           added; sign-off setup
                                                                -0.053 ns (below)
42dce33      a full global route, with the base flow's layers   the same stops at the same
             and adjustments, before the round's incremental    nets and the same repair
             session                                            figures; stopped in
                                                                detailed routing and
                                                                reverted (f4f62db)
b0b25e0      on RSZ-0074, est::set_parasitics_src placement and no further RSZ-0074; pass
             the full repair again                              1 setup +0.102 ns
============ ================================================== ==========================

The layout of eead1ac's round went through ``make handoff`` and
sign-off: ``SIGNOFF FAIL lidar_seg (not signed off): 29 passed; failed:
slack; open: rebuilt``. Setup at slow was -0.053 ns, 11 of 12,567
endpoints, on the recurring path from ``u_uf/s11_state[3]`` to
``u_uf/cand_error[1]``; every other check passed, routing (6 of 6) and
antenna among them. Its views were committed (c8b6a81) before that verdict
came in; ``signoff run --only rebuilt`` on that build passed 7 of 7. On its
final layout the trunk report passed (below), and ``make handoff-pair``
passed at all three corners.

Round 2 at b0b25e0 (``eco.txt``): before setup -0.195 ns, 39 slew pins;
the first repair stopped on RSZ-0074 and ran again with the placement
source; pass 1 setup +0.102 ns, hold +0.050 ns, 0 slew pins; pass 2 added
no net; 4 cells added, 5 resized or moved; the held route kept the trunks
(681 nets, 100,248 um). Every RSZ-0074 is listed in ``eco.txt``; any other
error still stops the round.

Sign-off
--------

============================= ================ ================ ================
figure                        r13              r14, eead1ac     r14, b0b25e0  
============================= ================ ================ ================
setup, slow                   +0.127 ns        -0.053 ns        +0.021 ns 
hold, fast                    +0.066 ns        +0.066 ns        +0.066 ns 
hold, slow                    +0.158 ns        +0.160 ns        +0.160 ns 
placed cells                  63,789           63,787           not run   
cell area                     965,709 um2      965,753 um2      not run  
utilization                   62.48%           62.48%           not run  
wire                          3,523,495 um     3,524,532 um     3,524,545 um
router and deck DRC           0                0                not run 
IR drop                       0.124%           0.124%           not run
power, workload at typical    58.84 mW         58.84 mW         not run   
clock slew (sign-off)         123 ps           130 ps           130 ps   
clock skew                    0.361 ns         0.360 ns         0.360 ns 
port skew                     0.182 ns         0.182 ns         0.182 ns  
============================= ================ ================ ================

On b0b25e0's layout only ``signoff run signoff/lidar_seg.toml --only
slack,electrical,clocks,routing`` ran (own output folder, 13 min): all four
passed (42, 19, 16 and 6 items), setup +0.021 ns at slow in both modes, hold
+0.066 ns at fast, no pin over a slew limit, the routing check clean (it
holds nets with a non-default rule to the LEF's spacing). The other checks
of sign-off, the ECO's cell counts and the deck DRC were not run on it.
Setup is the thinnest margin of any routed layout of the block so far (r13:
+0.127 ns); the path is again ``u_uf/s11_state[3]`` to
``u_uf/cand_error[1]``.

Own checks
----------

============== ===================== =====================================================
check          eead1ac               b0b25e0  
============== ===================== =====================================================
trunk-report   PASS, 681 trunk nets, PASS, 681 trunk nets, 0 failed, 0 faults, 0 close
               0 faults, 0 close     pairs
               pairs
handoff-pair   PASS at slow, typ and see Views below
               fast
targets        146 passed, 0 failed  146 passed, 0 failed
clock-slew     stopped               pass, 10,316 pins, 0.161 ns worst (slow)
port-clocks    not run               clk 213 port registers, 1.875 to 2.048 ns at slow
                                     (mean 1.906), 0.872 to 0.940 ns at fast; ring_clk
                                     53, mean 0.905 and 0.400 ns
scan-shift     not run               pass, all nine chains
xcheck         not run               pass
-bad targets   not run               clock-slew, port-clocks, trunk-report, scan-shift,
                                     xcheck: each failed on its planted fault
============== ===================== =====================================================

The own checks on b0b25e0's layout were run one by one with make, not by
``scripts/signoff.sh``.


Views
-----

``make handoff`` on b0b25e0's layout (in the clone at f4f62db with
b0b25e0's ECO script; the view scripts are 64a6723's) built the committed
views: the LEF, which differs from release 1.0's only by its antenna lines,
and the late and early models at slow, typ and fast, 15 to 16 min a corner
on an idle machine (eead1ac's layout) and about 35 min beside sign-off and
the own checks. At slow the clk pin's clock tree paths rise by about
0.13 ns from 0.0186 to 0.4 ns of transition at the pin. On these views ``make
handoff-pair`` passed at every corner: the largest gap is 0.0161 ns of hold
at slow (0.0109 at typ, 0.0077 at fast), and the medians are +0.003 ns on
setup and -0.002 ns on hold at slow; ``make handoff-pair-bad`` failed on
``lbl_valid`` alone, as it must. ``make handoff-read`` and
``handoff-read-bad`` passed on the committed copies.

Trial t15: the timing models against the flat layout
----------------------------------------------------

On r13's final layout and sign-off parasitics, by hand, while r14 ran. The
new check ``make handoff-pair`` (``flow/handoff/pair.tcl`` and ``pair.py``)
times every port of the plan (56 inputs with setup arcs, 153 outputs) under
one set of constraints, flat in OpenROAD and through the late and early
models in a chip netlist in OpenSTA, and compares the slacks pin by pin.

The first flat side read sign-off's Verilog export in OpenSTA and left 52,153
drivers without parasitics (the export's flat names with ``/`` do not match
the SPEF under its ``|`` divider), so the flat side reads the exported
database, as the models do; 701 drivers stay unannotated there, all unused
SRAM outputs and the 26 ``ret_data`` inputs that the block ignores.

======================================== ============ ============ ===============
models                                   setup, slow  hold, slow   faults (tol.)
======================================== ============ ============ ===============
r13's own (scalar checks from buf_4),    -0.074 ns    +0.069 ns    25 (0.010 ns)
clock pins at 0
tables over the data pin's transition,   -0.0045 ns   +0.0131 ns   4 (0.010 ns)
clock pins at 0                                                    0 (0.015 ns)
and over the kit's clock points          +0.005 med.  +0.0178 ns   4 (0.015 ns)
(0.0186 to 0.6408 ns), clock pins at
0.25 ns
clock points every 0.1 ns to 0.4 ns,     -0.0069 ns   +0.0161 ns   0 (0.020 ns)
clock pins at 0.25 ns (HEAD)
======================================== ============ ============ ===============

Figures are the model's slack less the flat slack, the largest of each kind
(for the third row, the median setup difference). A positive hold figure is
optimistic in the models. At typical and fast the HEAD models give at most
0.011 and 0.008 ns; the outputs agree within 0.0025 ns at every corner with
the clock pins at zero, and the medians at 0.25 ns are +0.003 ns (setup) and
-0.002 ns (hold) at slow.

With the scalar checks the chip counts the input driver twice: once inside
the arc, measured from the constraints' ``sg13g2_buf_4``, and again in its
own timing of that driver into the pin's capacitance. The largest remaining
gap is hold on ``ret_data[33]`` to ``[38]``, whose wires inside the block
are the longest of the inputs (0.06 pF to ``ret_data[36]``'s hold buffer):
the tables start from an ideal ramp at the pin, and OpenSTA gives that ramp
a different wire delay from a driving cell's. At a table point of the clock
pin's transition the outputs and setup agree within 0.005 ns, so the rest
is interpolation between clock points.

``make handoff-pair-bad`` adds 0.05 ns to every row of ``lbl_valid``'s
``cell_rise`` in the late slow model; the check then fails on
``lbl_valid max`` alone (-0.047 ns), as it must.
