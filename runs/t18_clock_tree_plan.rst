t18: a planned clock tree
=========================

Release 1.1 spends 27.6 mW of its 58.8 mW in the clock tree (sign-off, run
r15). Nearly all of it goes to 1,738 sg13g2_buf_16, the only cell the tree
builder was offered, and to 501 dummy loads. This trial replaces that tree
with one planned from the placed sinks (specification, section Floorplan):
sg13g2_buf_2 leaves of at most eight registers within 80 um, sg13g2_buf_8
branches with a buffer every 250 um, at most two gates or SRAM pins on a leaf
of the gate tree, and no dummy loads. Every trial starts from r15's placement
and ends after the tree step's own repairs. The chosen plan was then taken
through global route, its repair and the trunk pass. Detailed routing, the ECO
rounds and sign-off were not run.

Commands
--------

r15's placed database and its logs were copied into the variants ``base``
and ``t1`` to ``t5`` of our build, with their dates set in stage order, so
that ``make -n cts`` shows the tree step alone. ``base`` is release 1.1's tree
again (``make cts NUM_CORES=4`` before any change here). Its
4_1_cts.odb has the same sha1 as r15's (b1ae085c0c01bf958ab3), with the same
1,489 hold buffers.

t1 to t4 ran ORFS's own target with their settings on the command line::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
      WORK_HOME=$PWD/build/flow DESIGN_JSON=$PWD/design.json \
      NUM_CORES=4 FLOW_VARIANT=t4 CTS_ARGS="..." cts

t5 is the committed state, with nothing on the command line::

    make cts FLOW_VARIANT=t5 NUM_CORES=4
    make grt FLOW_VARIANT=t5 NUM_CORES=4

The figures below come from ``flow/cts/tree_report.tcl`` (one corner a
session, the functional SDC with scan_en held low) and
``flow/cts/tree_power.tcl``, run from the project folder on each stage's
database::

    LIDAR_GRADE_TCL=build/grade/grade.tcl LIDAR_FLOW_DIR=$PWD/flow \
      LIDAR_CORNER=slow LIDAR_ODB=<results>/4_1_cts.odb \
      LIDAR_PARASITICS=placement openroad -exit flow/cts/tree_report.tcl
    LIDAR_GRADE_TCL=build/grade/grade.tcl LIDAR_ODB=<results>/4_1_cts.odb \
      LIDAR_PARASITICS=placement LIDAR_ACTIVITY=<r15 build>/signoff/activity/activity.tcl \
      openroad -exit flow/cts/tree_power.tcl

The power estimate is OpenSTA's ``report_power`` at typical. Data pins keep
the toggle density and duty of sign-off's simulation of the reference
workload in run r15, matched by name, and every pin of the tree takes the
activity of its root (the clock port or the gate's output), since the tree's
cells are new in each trial. Pins that the simulation never saw, the trials'
own repair buffers, are left to OpenSTA's propagation. On release 1.1's tree
the estimate reads 28.50 mW of clock and 59.95 mW in all with placement
parasitics, and 27.55 and 59.84 mW at global route, against sign-off's 27.59
and 58.84 mW on the final layout.

Eight threads were shared: two whole tree steps at a time on four threads
each, and the screening, the reports and t4's global route on two.

Cause
-----

Given no buffer list, the builder inferred sg13g2_buf_16 for the root, the
leaves and every branch. A buf_16 spends 0.143 pJ of internal energy a cycle
whatever it drives, 16.9 uW at 118 MHz, where a leaf net needs no more than a
buf_2 (0.020 pJ). A buffer every 100 um put 13 to 14 of them in a row on the
register tree, and the dummy loads added balance that the setup and hold
repairs do not need. r15's tree splits as follows (estimate with placement
parasitics):

================================== ======= ========
cells                              count   mW
================================== ======= ========
free tree, buf_16                  929     24.58
delay buffers on clk, buf_16       52      1.25
dummy loads on clk                 395     1.44
gated trees, buf_16                802     1.06
================================== ======= ========

Screening
---------

Before any whole tree step, the tree alone was built on the placed database
(``clock_tree_synthesis`` with the step's own setup, no repair) to see what
each setting does. Figures at slow with placement parasitics: the mean
register clock arrival and its spread (the range over the registers), in ns,
and the clock power estimate.

===== ================================================== ======= ====== ======= =========
run   settings                                           buffers mean   spread  clock mW
===== ================================================== ======= ====== ======= =========
s0    stock (release 1.1)                                1,827   2.566  0.344   29.1
s1    buf_2 to buf_16 offered, cap derate 1.0, no loads  1,849   3.274  1.016   13.9
s4    buf_8 root and branches, buf_4 leaves, 250 um,     1,428   2.427  0.624   11.4
      80 um clusters, no loads
s5    s4, at most 2 gates or SRAM pins within 150 um     1,454   2.366  0.440   11.4
s7    s5 with buf_4 root and branches, buf_2 leaves      1,446   3.087  0.658   8.5
s8    s5 with buf_4 branches                             1,470   2.881  0.578   10.5
s9    s5 with buf_2 leaves                               1,454   2.327  0.402   10.2
===== ================================================== ======= ====== ======= =========

Offered a list, the builder took buf_2 for the leaves but kept buf_16 in the
branches and the delay buffers (s1), and at 100 um the depth stayed at 9 to
18. Branches of buf_8 at 250 um cut the register tree to 7 to 8 buffers, but
the gates still hung four to a leaf over up to 1,371 um of wire, and the
registers behind the gates arrived over 0.62 ns (s4). At most two gates
within 150 um brought that to 0.38 ns (s5). A macro cluster size of 1 stopped
the builder with a segmentation fault in ``writeClockNetsToDb``. Smaller
branch cells follow their load and wire more closely, and the spread grew to
0.58 and 0.66 ns (s8, s7). buf_2 leaves under buf_8 branches (s9) spread
least and cost 1.2 mW less than buf_4 leaves. ``-balance_levels`` left s5
exactly as it was and is not used.

SRAM clocks
-----------

The first two whole steps (t1 with buf_4 leaves, t2 with buf_2 leaves) ended
the setup repair at -0.095 and -0.120 ns, on the accumulator SRAMs' read
paths (t1 at slow)::

    u_acc_lane2/pin_word[10]$_DFFE_PN0P_/D   9.87   9.97   -0.09 (VIOLATED)
       0.11    2.34 ^ delaybuf_4_clk/X (sg13g2_buf_8)
       0.14    2.48 ^ clkbuf_leaf_19_clk/X (sg13g2_buf_4)
       0.00    2.48 ^ u_acc2/u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
    sram clocks: u_acc2/u_macro/A_CLK         2.481 -> 2.481 ns (target 1.966)

The builder had balanced u_acc1 and u_acc2 above the leaf that drives both
clock pins of the SRAM, and ``sram_clock_advance.tcl`` removed delay buffers
only where they drive the pin. It now climbs through plain buffers that feed
SRAM clock pins and nothing else, up to the delay buffers (t3, t4).

At global route, t3's worst setup path was then the other SRAM read, from
u_parent0, whose clock had stopped 0.11 ns short of its target at the tree
step (2.035 ns against 1.927). The script estimates each pin's arrival from
the removed buffer's input, and after the last removal the pins' load sat on
a longer net than that estimate knew. It now measures the pin again before
it stops (t5). On s9's tree, which is t2's before the advance, the two
changes move u_parent0 from 2.035 to 1.776 ns and remove 56 delay buffers
instead of 43. The last buffer took 0.25 ns, so u_parent0 and u_prev1's
A_CLK, which share its net, now run 0.55 ns ahead of the registers' mean,
beyond the 0.5 ns that the specification allows (see Open and unchecked). On
release 1.1's tree (s0) the script removes the same 30 buffers to the same
arrivals as before, line for line.

Tree step
---------

After the SRAM advance and the repairs. Timing is one corner a session with
placement parasitics, setup at slow and hold at fast. Insertion is the mean
clock arrival at the registers (SRAMs apart), spread the range of those
arrivals, both in ns, and depth counts the buffers from the port to a
register. Buffer counts include the delay buffers that the SRAM advance left.

======================== ================ ================ ================ ================
figure                   base (rel. 1.1)  t3               t4               t5 (committed)
======================== ================ ================ ================ ================
leaves                   buf_16           buf_2            buf_4            buf_2
branches, root, delay    buf_16           buf_8            buf_8            buf_8
SRAM advance             stock            climbs           climbs           climbs, measures
tree buffers             1,797 buf_16     537 buf_2,       537 buf_4,       537 buf_2,
                                          863 buf_8        866 buf_8        861 buf_8
delay buffers left       59               43               46               41
dummy loads              501              0                0                0
depth                    11 to 15         8 to 13          8 to 13          8 to 13
insertion, slow          2.566            2.327            2.366            2.328
insertion, typical       1.768            1.545            1.558            1.546
insertion, fast          1.361            1.136            1.138            1.137
spread, slow             0.344            0.403            0.440            0.403
spread, typical          0.281            0.273            0.309            0.273
spread, fast             0.246            0.223            0.240            0.223
clock slew, slow         0.550 (2 over)   0.441 (1 over)   0.437 (1 over)   0.441 (1 over)
clock slew, fast         0.528 (2 over)   0.398            0.394            0.398
setup repair, added and  174, 546         151, 523         147, 519         146, 524
resized
hold buffers             1,489            1,053            1,170            1,037
setup, slow              +0.228           +0.179           +0.221           +0.302
hold, fast               +0.055           +0.065           +0.061           +0.065
trunk nets               681              381              385              379
clock power mW           28.50            9.62             10.83            9.60
total power mW           59.95            40.56            42.03            40.53
======================== ================ ================ ================ ================

The clock slew over 0.4 ns is on one net at every corner, the root net from
the ``clk`` port, which the placement estimate prices at the clock wire's 2.5
ohm/um. Release 1.1's root net read 0.550 ns here and 0.161 ns at sign-off,
routed on Metal5 at double width. At global route no tree pin is over 0.4 ns
in any of them. t1 and t2, before the SRAM changes, read 10.95 and 9.74 mW,
1,266 and 1,155 hold buffers and -0.094 and -0.133 ns of setup.

The planned tree (t5) takes the clock from 28.5 to 9.6 mW and the block
from 59.95 to 40.53 mW on this estimate, with 0.24 ns less insertion, depth
8 to 13 against 11 to 15, 452 fewer hold buffers and 302 fewer trunk nets.
Its spread is larger at slow (0.40 against 0.34 ns), since buf_8 branches
follow their wire more than buf_16 did, and a little smaller at typical and
fast. Setup at slow ends 0.074 ns higher than on release 1.1's tree. The
repair's own last line reads +0.309 ns on a clock gate's enable
(``u_ingest/u_cg_skid_first``), where release 1.1's stopped at +0.248 ns on
``u_uf/find_parent_pin[0]``, and t3, with u_parent0's clock 0.26 ns later,
stopped at +0.198 ns on that same endpoint. t4's buf_4 leaves bought 0.04 ns
over t3 for 1.2 mW.

Global route
------------

``make grt``: global route, the route repair and the trunk pass. The
repair's own lines (both corners in one session, setup with scan_en held
low) and the trunk pass's:

========================== ================ ================ ================ ================
figure                     r15              t3               t4               t5
========================== ================ ================ ================ ================
before the repair, setup   -0.383 / -0.104  -0.344 / -0.122  -0.402 / -0.099  -0.423 / -0.339
and hold (ns)
slew and capacitance pins  186 and 2        193 and 3        182 and 3        173 and 2
buffers added for setup    27               55               46               44
hold buffers               109              40               99               83
after the repair           +0.062 / +0.050  +0.039 / +0.051  +0.059 / +0.048  +0.032 / +0.051
global route overflow      0                0                0                0
trunk nets                 681              381              385              379
trunk wire (um)            100,247          86,624           86,905           85,954
trunk pass violations      0                0                0                0
grt and trunk pass (min)   19 + 7 on 12     21 + 13 on 4     34 + 29 on 2     25 + 13 on 4
========================== ================ ================ ================ ================

The tree report on the global-route databases, after the trunk pass. The
trunks keep no guides once routed, so they are estimated without their wire
(EST-0026):

========================== ================ ================ ================ ================
figure                     r15              t3               t4               t5
========================== ================ ================ ================ ================
insertion slow / fast      1.894 / 0.777    1.705 / 0.674    1.751 / 0.695    1.706 / 0.674
spread slow / fast         0.369 / 0.148    0.599 / 0.238    0.545 / 0.210    0.600 / 0.238
worst clock slew, slow     0.175            0.286            0.284            0.317
setup slow / hold fast     +0.042 / +0.051  -0.126 / +0.047  -0.056 / +0.029  +0.053 / +0.047
clock power mW             27.55            9.08             10.27            9.04
total power mW             59.84            40.79            42.23            40.76
========================== ================ ================ ================ ================

Without the trunks' wire the buf_8 branches look faster than they are, by an
amount that follows each branch's length, so t3's spread at slow reads 0.60
ns here against 0.40 ns with placement parasitics. The same estimate put t3's
worst setup on u_parent0's read (``u_uf/find_parent_pin[6]``, -0.126 ns),
where the SRAM clock arrived after the capture register's, and that was the
cause of the second SRAM change (t5). The repair's own figures, taken before
the trunk pass with every net's guides, are the better ones here, and only
the detailed route and sign-off's extraction will settle the skew.

On t5 the read from u_parent0 is in line with the other worst paths again
(``u_uf/find_parent_pin[6]`` at +0.05 ns in the report above, against
-0.126 ns for t3). The setup repair at global route stops at +0.032 ns on
``u_uf/free_map[312]``, 0.030 ns below release 1.1's +0.062 ns, so the
shorter tree has not yet raised setup at this stage, although it ended the
tree step 0.074 ns higher. The hold
repair met 65 endpoints, the worst on u_prev1's B port at -0.375 ns, and
closed them with 83 buffers (release 1.1: 109 buffers).

Layout
------

A picture of t3's tree step (the same tree as t5's), with the tree's cells
highlighted by kind, shows the leaves spread with the registers over the
north band and the centre, and the delay buffers at the ``clk`` port on the
west edge and beside the west SRAMs. Nothing of the tree sits over the
macros.

Sink count
----------

The RTL will gain clock gates. None of the settings depends on how many
registers sit behind them: the cluster size is the fanout limit, the cluster
diameter follows the density of registers, and the branch spacing the drive
of a buf_8. What changes is where the power goes. A free leaf of eight costs
about 9.4 uW at typical (5.07 mW for t3's 537), so a register that moves
behind a gate takes about 1.2 uW of tree power with it, less the share of
cycles its enable is high. The trees behind the gates are built of buf_8
only, one for about every 3.5 registers (632 cells for 2,228 registers in
t3). That is cheap while the enables are mostly low, as in the reference
workload (0.53 mW), but each of those buf_8 that switches every cycle costs
about 12 uW. If the new gates hold registers whose enables are mostly high,
their trees cost more per register than the free tree, and the builder has no
setting for buf_2 leaves behind a gate. More gates add leaves to the gate
tree, two gates a leaf, and more delay buffers where the gated trees run
deeper than the free ones (CTS-0037 in the step's log, 97 in t3 before the
SRAM advance).

Open and unchecked
------------------

Detailed routing, the ECO rounds, sign-off and the own checks were not run
on the planned tree, so none of the release's results is shown for it:
sign-off's power_mw and clock_power_mw, setup of at least +0.021 ns after the
whole flow, no slew pin, the trunk report and the clock-slew check. The
estimate read release 1.1's clock within 0.2% of sign-off at global route
and its total 1.7% high, which puts the planned tree at about 9.1 mW of clock
and 40.1 mW in all. That is inside the 12 mW target with room, and inside
the 42 mW target by about 2 mW, since the registers' own clock pins (21.8 mW
in the sequential group) are outside the tree.

u_parent0's and u_prev1's A_CLK, which share the last delay buffer that the
SRAM advance removed, run 0.55 ns ahead of the registers' mean at slow, 0.05
ns beyond the 0.5 ns that the specification allows for an SRAM clock pin.
The SRAMs' input paths are timed as before and have nanoseconds to spare,
but the allowance itself is not met. Putting back the last buffer would
leave u_parent0 0.29 ns ahead and its read path short again, so the better
fix is a smaller last step, for example a delay buffer of the right size in
place of the removed one, which the script does not do.

Setup after the route repair is +0.032 ns on t5 against +0.062 ns on
release 1.1's tree. Whether the ECO rounds keep the released +0.021 ns at
sign-off, or raise it as the shorter insertion should, is not known until a
whole run.

The root net from the ``clk`` port reads 0.441 ns of slew at slow with
placement parasitics, over the 0.4 ns limit, as release 1.1's did (0.550
ns). At global route no tree pin reads more than 0.32 ns, and only
sign-off's extraction settles it.

The trees behind the clock gates use buf_8 throughout. With enables that are
mostly high they would cost more per register than the free tree (see Sink
count).

The screening runs s0 to s9 used a scratch script around
``clock_tree_synthesis`` that is not in the repository; their settings are in
the table above. s2 and s3 (a buf_16 root, at 400 and 250 um) and s6 (s5
without ``-balance_levels``) decided nothing further.
