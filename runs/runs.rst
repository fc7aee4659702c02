lidar_seg runs
==============

Every deciding run, newest last. Timing is func mode at slow_1p08V_125C
(setup) and fast_1p32V_m40C (hold), one corner a session, with scan flops,
clock gates, 5% OCV, 4% aging on late cell delays at the slow corner and the
specified uncertainty; placement parasitics and ideal clocks before the clock
tree. Utilization is cells, buffers and macros over the core, and area is
the flow's design area of the same cells (at synthesis, logic cells and
macros without buffers), where the run's reports give it.

===== ==================== ============== ============== ============== ========== ===== ============= ==========
run   stage reached        WNS (ns)       TNS (ns)       hold WNS (ns)  overflow   DRC   utilization   area (um2)
===== ==================== ============== ============== ============== ========== ===== ============= ==========
r01   synthesis            --             --             --             --         --    52.25% plan   1,496,475
r02   detailed placement   -6.506         -4,377.9       -0.233         --         --    58%           --
r03   placement, repaired  -0.062         -0.476         -0.218         0 (trial)  --    59%           --
r04   placement, repaired  -0.061         -0.158         -0.187         --         --    57%           --
r05   clock tree, GRT      -0.094         -0.227         +0.054         0          --    62%           1,851,900
r06   routed, GDS          -0.757         -69.5          -0.180         0          0     62%           1,852,009
r07   routed, GDS          -0.262         -0.753         -0.034         0          0     62%           1,849,178
r08   ECO, routed, GDS     +0.044         0              +0.066         0          0     62%           1,851,858
r09   ECO x2, routed, GDS  +0.045         0              +0.066         0          0     62.4%         1,855,623
r10   ECO x2, routed, GDS  +0.088         0              +0.066         0          0     62.5%         1,859,308
r12   release 1.0          +0.088         0              +0.066         0          0     62.5%         1,859,308
r13   ECO x2, routed, GDS  +0.127         0              +0.066         0          0     62.5%         1,859,067
r14   ECO x2, routed, GDS  +0.021         0              +0.066         0          0     62.5%         1,859,059
r15   release 1.1          +0.021         0              +0.066         0          0     62.5%         1,859,059
t18   clock tree, GRT      +0.032         --             +0.051         0          --    --            --
t20   clock tree, GRT      +0.079         --             +0.047         0          --    --            --
t22   clock tree, GRT      +0.037         --             +0.047         0          --    --            --
r16   ECO x2, routed, GDS  +0.195         0              +0.064         0          0     60.4%         1,795,619
r17   ECO x2, routed, GDS  +0.153         0              +0.063         0          0     60.5%         1,799,629
r18   release 1.2          +0.153         0              +0.063         0          0     60.5%         1,799,629
r19   ECO x2, routed, GDS  +0.175         0              +0.073         0          0     60.5%         1,801,356
r20   ECO x2, routed, GDS  +0.154         0              +0.073         0          0     60.5%         1,801,403
r21   release 1.3          +0.154         0              +0.073         0          0     60.5%         1,801,403
r22   release 1.4          +0.154         0              +0.073         0          0     60.5%         1,801,403
===== ==================== ============== ============== ============== ========== ===== ============= ==========

Records: r01 first synthesis, r02 first placement, r03 timing repair at
placement, r04 placement of the reworked RTL, r05 clock trees and global
routing, r06 the routed database, GDS and the first whole sign-off run,
r07 the second layout (stack gap, trunk guides, SRAM clock advance) and the
first ECO stage, whose layout was not used, r08 the ECO stage that keeps the
trunks and the whole flow rebuilt from a clean checkout (its figures are
sign-off's on the ECO layout; the ECO itself repairs against sign-off's
parasitics of the base layout), r09 the repair on global-route parasitics,
the Metal5 capacitance found, two ECO rounds, the hand-off views and the
trunk-first trials (on r08's databases up to the tree), r10 ``make signoff``
from a clean clone in one piece, r11 the trunks routed first and held
through detailed routing (trials, and the flow on r10's global-route
database; trunk report passed, sign-off's routing check failed, reverted;
later trials t8 to t10 on its databases), r12 release 1.0, ``make signoff``
and ``signoff run --release`` from a clean clone of d6600be, the same layout
as r10 to the figure, r13 the held trunks in a whole ``make signoff`` at
19f6af2 (routing check passed, trunk report failed on the trunk pass, which
then moved to a session of its own, trials t12 and t13; sign-off failed on
the committed views only), r14 the trunk pass in its own session in a whole
``make signoff`` of bec65d8 whose second ECO round ran four times up to
b0b25e0 (RSZ-0074), trunk report passed, views committed, trial t15 of
the timing models against the flat layout and trial t16 on RSZ-0074's cause; its figures are sign-off's slack
check on the layout of b0b25e0's round, its DRC the router's, and the rest of
sign-off was not run on that layout. r15 is release 1.1, ``make signoff``
from a clean clone of 589552a in one piece, which built r14's final layout
again and passed sign-off and every own check. Release 1.2's work on power
starts from r15's layout: t17 its power by unit, tree level and corner, t18
the planned clock tree on r15's placement, t19 the enable activity of every
register group and the clock gates chosen from it, and t20 to t22 the gated
RTL with the planned tree up to global route (record t20: t20's trunk pass
failed at four SRAM clock pins, t22's passed). r16 is the first whole
``make signoff`` of release 1.2, from a clean clone of 2231322: power 29.38
mW and clock 6.77 mW against targets of 42 and 12, sign-off failed on trunk
antennas, three clock nets over the fanout limit and one slow net, each
fixed in the flow at 60adabe. r17 is that flow, with two more trunk
fixes (f4f2f14, 0addfe0), from r16's placement: power 29.45 mW and clock
6.84 mW, and sign-off failed only on ``rebuilt`` and ``record``, which held
release 1.1's files; its views and record are the release 1.2 candidate. r18 is release 1.2, ``make signoff``
from a clean clone of 5017da8 in one piece, which built r17's layout and
views again byte for byte and passed sign-off, every own check,
``--record`` and ``--release``. r19 is the first whole ``make signoff`` of
release 1.3, from a clean clone of 452a751: every own check passed, and
sign-off failed on two trunk antennas, whose diodes the trunk pass had
joined through Metal5 (fixed at 409bcb1), besides ``rebuilt`` and
``record``. r20 is that flow from r19's clock tree: sign-off failed only
on ``rebuilt`` and ``record``, which held release 1.2's files, every own
check passed, and its views and record are the release 1.3 candidate. r21
is release 1.3, ``make signoff`` from a clean clone of 43d5a27 in one
piece, which built r20's layout and views again byte for byte and passed
sign-off, every own check, ``--record`` and ``--release``. r22 is release
1.4, the same command at c68522c, whose RTL change elaborates away at
NEIGHBOR_DIRS 2; it built r21's layout again byte for byte and passed the
same, and its record also holds the ``make diag`` runs of the change. Trial
t23 ran the port-clocks report of
d6e1f89, which adds the typical corner, on r15's final database (clk 213
port registers, mean 1.235 ns; ring_clk 53, mean 0.578 ns; slow and fast as
in r15). The t18 and t20 rows are the route
repair's own figures at global route, on the flow's estimate. The
overflow of r03 comes from a trial global route of its placement without the
clock tree. r05's timing is the tree with placement parasitics; r06's is
sign-off's, extracted, and its hold figure is the worst over both modes and
all corners (scan_shift, rst_n). r06's DRC count is the detailed router's;
the kit deck's result is in its record. Layout pictures:
``img/placed.png`` (r04, placement), ``img/r15_routed.png`` (r15, second
ECO round), ``img/r16_routed.png`` (r16, second ECO round),
``img/r17_routed.png`` (r17, second ECO round), ``img/r18_routed.png``
(r18, release 1.2, equal to r17's) and ``img/routed.png`` (r20, the
release 1.3 candidate, and r21 and r22, releases 1.3 and 1.4, equal to
it).

Testbench figures (``signoff run signoff/lidar_seg.toml --only
lock,design,bench``) on the final RTL: returns_per_cycle 0.998,
label_latency_cycles 12, every one of the eleven runs passing. Mutants: 28 of
30 in the general draw and 20 of 20 in the control draw until release 1.2;
the release 1.3 RTL draws 28 of 30 and 19 of 20 (run r19), as does release
1.4's (r22), and the control
survivor, ``u_uf.be_idle`` stuck at 1, is killed by ``make drain-order``.

CI (``bash .ci/run`` in a fresh clone of be40706 with an empty HOME and
build folder, NUM_CORES 12): model tests, the sign-off bench with coverage
and mutants, ``make diag`` (now with triple and ahead_merge), ``make
drain-order`` with its bad case, the flow through global placement with its
checks, the floorplan check's bad case and early sign-off on the global
placement; the run ended ``7 passed, 0 failed`` after 11 min 12 s.

Run r23 (``runs/r23_fault_tests.rst``) adds tests for two one-line faults
that passed CI on release 1.4's RTL, which is unchanged: ``make power-on``
(the testbench's twelve runs with all state that no reset sets at 1, and
its bad case with ``find_error_sticky`` left without reset) and the
``make diag`` run both_copies with ``make both-copies-bad`` (the copy-1
parent select left undriven at NEIGHBOR_DIRS 4). CI on a fresh clone of
4fef9fc with an empty HOME, NUM_CORES 4, beside two clones that each carry
one of the faults: ``9 passed, 0 failed`` in 27 min 46 s, and both fault
clones ``7 passed, 2 failed``.
