t17: power of release 1.1 by unit and tree level, and at three corners
======================================================================

Release 1.1 draws 58.84 mW on the reference workload at typical (sign-off,
run r15), and 78% of it is the clock: 27.5 mW in the clock tree buffers and
dummy loads, 18.4 mW at the clock pins of the flops and 0.1 mW in the
clock gates. The rest is 3.9 mW of data power in the flops, 3.2 mW in the
SRAMs and 5.9 mW in the other logic. Leakage is 0.016 mW. Trial t17 breaks
this down from run r15's layout and sign-off's instance table, and adds the
project's own power analysis at the slow, typical and fast corners, which
sign-off does not give.

Inputs and commands
-------------------

Everything was read from run r15's build (read only) and written to the
build folder of a clone of commit 4bde1d6 on 2026-12-26, with ``R15``
standing for r15's build folder below. Other jobs kept the machine at a
load of 8 to 10 throughout, so the times are long.

- Sign-off's per-instance power at typical (``signoff/power/instances.tsv``).
- The final layout as sign-off read it (``signoff/layout/final.odb``) for
  the clock trees, and the ECO stage's ``eco/6_final.odb`` and
  ``eco/6_final.v`` for the corner analysis.
- Sign-off's parasitics at each corner (``signoff/parasitics/*.spef``).

::

    make grade
    make power-corners POWER_NETLIST=$R15/flow/results/ihp-sg13g2/lidar_seg/eco/6_final.v \
      POWER_ODB=$R15/flow/results/ihp-sg13g2/lidar_seg/eco/6_final.odb \
      POWER_SPEF=$R15/signoff/parasitics
    make power-corners-bad (same three variables)
    python3 scripts/checks/power_corners.py --netlist ... --odb ... --spef-dir ... \
      --activity build/checks/power_corners/activity.txt --instance-tables --out build/t17
    python3 flow/report/power_table.py --instances $R15/signoff/power/instances.tsv \
      --odb $R15/signoff/layout/final.odb --own build/t17/power_corners/instances_typ_1p20V_25C.tsv \
      --flops build/t17/power_corners/flops_typ_1p20V_25C.tsv --work build/t17 \
      --out build/t17/power_tables.rst

``make power-corners`` took 11 min 54 s on 3 threads: 2 s to read the
netlist, 334 s to build the gate-level model, 316 s for the bench run and
about 60 s for each corner, the three corners side by side. The bad case
took 62 s on the activity of that run. The per-instance tables took 103 s
and ``power_table.py`` 12 s. The tables below are ``power_table.py``'s
output, some with shorter headings, and its table of the 48 clock gates is
summed up in a paragraph.

Power by unit
-------------

Each cell is put in one class. Clock buffers and dummy loads are the cells
that ``flow/report/clock_levels.tcl`` finds on the trees (1,738 CTS buffers
and 59 of CTS's delay buffers, every one sg13g2_buf_16, and the 501 dummy
loads). Tree cells below a clock gate count for the unit of the gate, and
the rest of each tree has a row of its own. The 284,716 fill, tap and diode
cells draw nothing and are left out. The first table is in mW, the second
in cells.

====================== ============= =========== =========== ===== ===== =========== =====
unit                   clock buffers dummy loads clock gates flops SRAMs other logic total
====================== ============= =========== =========== ===== ===== =========== =====
clk tree, ungated      24.95         1.44        -           -     -     -           26.40
u_uf                   0.00          0.00        0.01        7.88  -     0.60        8.50
u_neighbor             0.59          0.00        0.02        3.48  -     1.79        5.89
u_ingest               0.12          0.00        0.01        2.51  -     1.00        3.65
u_ground               0.04          0.00        0.02        2.09  -     0.70        2.84
u_acc_lane0            0.00          -           0.00        1.48  -     0.12        1.60
u_acc_lane1            0.00          -           0.00        1.43  -     0.11        1.54
u_acc_lane2            0.00          -           0.00        1.40  -     0.12        1.53
u_emitter              0.06          0.00        0.00        0.82  -     0.24        1.13
top level              -             -           -           -     -     0.98        0.98
u_elev                 -             -           -           -     0.72  0.00        0.72
u_prev_lane            0.17          -           0.01        0.43  -     0.11        0.72
u_prev1                -             -           -           -     0.62  0.01        0.62
u_prev0                -             -           -           -     0.62  0.01        0.62
u_acc0                 -             -           -           -     0.35  0.03        0.38
u_acc1                 -             -           -           -     0.34  0.02        0.37
u_acc2                 -             -           -           -     0.34  0.02        0.36
u_lbl_out              0.00          -           0.01        0.30  -     0.01        0.32
u_sync                 0.01          0.00        0.01        0.21  -     0.00        0.23
u_ring                 0.04          0.00        0.00        0.07  -     0.00        0.12
u_parent0              -             -           -           -     0.08  0.01        0.09
u_parent1              -             -           -           -     0.08  0.00        0.08
u_obj_out              0.00          0.00        0.01        0.07  -     0.00        0.08
ring_clk tree, ungated 0.06          0.00        -           -     -     -           0.06
u_rst_core             -             -           -           0.02  -     0.00        0.02
u_rst_ring             -             -           -           0.00  -     0.00        0.00
total                  26.05         1.45        0.10        22.20 3.15  5.89        58.84
====================== ============= =========== =========== ===== ===== =========== =====

====================== ============= =========== =========== ===== ===== =========== =====
unit                   clock buffers dummy loads clock gates flops SRAMs other logic total
====================== ============= =========== =========== ===== ===== =========== =====
clk tree, ungated      981           395         -           -     -     -           1376
u_uf                   78            15          4           1763  -     16347       18207
u_neighbor             236           57          6           1061  -     12302       13662
u_ingest               44            4           4           536   -     4843        5431
u_ground               96            12          8           662   -     5829        6607
u_acc_lane0            11            -           1           288   -     1038        1338
u_acc_lane1            11            -           1           288   -     1032        1332
u_acc_lane2            13            -           1           288   -     1258        1560
u_emitter              31            2           1           255   -     2116        2405
top level              -             -           -           -     -     4958        4958
u_elev                 -             -           -           -     1     128         129
u_prev_lane            30            -           2           123   -     258         413
u_prev1                -             -           -           -     1     266         267
u_prev0                -             -           -           -     1     275         276
u_acc0                 -             -           -           -     1     309         310
u_acc1                 -             -           -           -     1     298         299
u_acc2                 -             -           -           -     1     294         295
u_lbl_out              44            -           4           168   -     422         638
u_sync                 104           6           8           289   -     161         568
u_ring                 29            2           3           121   -     127         282
u_parent0              -             -           -           -     1     101         102
u_parent1              -             -           -           -     1     81          82
u_obj_out              75            6           5           247   -     626         959
ring_clk tree, ungated 14            2           -           -     -     -           16
u_rst_core             -             -           -           3     -     8           11
u_rst_ring             -             -           -           3     -     7           10
total                  1797          501         48          6095  8     53084       61533
====================== ============= =========== =========== ===== ===== =========== =====

Power by clock tree level
-------------------------

A cell's level is the number of tree buffers between the port and it, so
the buffers driven by ``clk`` are level 0 and a flop under fifteen buffers
is a level 15 sink. The first table holds the ``clk`` tree above its gates,
and the gates are counted at the level they sit on. The power columns are
the buffers' and dummy loads' own, and sinks are flop and SRAM clock pins.
Every tree buffer is sg13g2_buf_16, while the dummy loads are buffers and
inverters of every size.

===== ======= ===== ===== ===== ======== =========
clk   buffers loads gates sinks internal switching
level                             mW       mW
===== ======= ===== ===== ===== ======== =========
0     2       -     -     -     0.03     0.01
1     3       -     -     -     0.05     0.02
2     4       -     -     -     0.07     0.02
3     4       -     -     -     0.07     0.03
4     6       -     -     -     0.10     0.04
5     6       -     -     -     0.10     0.07
6     12      -     -     -     0.21     0.09
7     12      1     6     -     0.21     0.13
8     19      -     1     -     0.33     0.14
9     21      2     7     -     0.37     0.16
10    29      1     15    -     0.50     0.22
11    40      -     11    3     0.69     0.30
12    66      -     5     6     1.14     0.51
13    129     -     -     2     2.27     2.57
14    626     33    -     32    10.89    3.78
15    1       357   -     3821  1.24     0.00
16    1       -     -     -     0.02     0.01
17    -       1     -     2     0.00     0.00
===== ======= ===== ===== ===== ======== =========

The cells below the 45 ``clk`` gates, by level under the gate (each gated
subtree starts again at 0):

===== ======= ===== ===== ======== =========
below buffers loads sinks internal switching
gate                      mW       mW
===== ======= ===== ===== ======== =========
0     45      -     -     0.03     0.02
1     140     -     -     0.08     0.04
2     220     15    250   0.14     0.05
3     208     10    570   0.14     0.07
4     128     31    732   0.25     0.09
5     32      35    449   0.07     0.02
6     -       11    117   0.00     0.00
===== ======= ===== ===== ======== =========

``ring_clk`` has 16 tree cells above its three gates (levels 0 to 9, 0.06 mW
together) and 31 below them (0.04 mW), with 124 sinks, 110 of them gated.

The 48 gated subtrees hold 2,228 flops, which draw 1.45 mW, and 906 tree
cells, which draw 1.03 mW. The 3,867 flops on the ungated tree draw
20.75 mW, 5.4 uW a flop against 0.65 uW under a gate. Most of the tree's
power is in its last two levels above the gates: the 755 buffers and 33
dummy loads of levels 13 and 14 draw 19.6 mW, and they drive 3,853 sinks
and 357 more dummy loads. The gates with the most power below them are the
four ``u_neighbor`` head gates (0.14 to 0.18 mW of tree cells and 0.14 mW
of flops each), ``u_ingest/u_cg_elev_pin`` (0.12 and 0.12 mW), the two
``u_prev_lane`` pin gates (0.08 mW of tree cells and 0.05 to 0.06 mW of
flops each) and ``u_emitter/u_cg_words`` (0.06 and 0.07 mW). The other 40
gates draw 0.09 mW of tree cells and 0.59 mW of flops together.

Flops, clock pin against data
-----------------------------

Sign-off's table gives each flop's internal power as one figure. We split it
in our own OpenSTA session at typical on the same activity (below): each
flop's power is taken once as it is, and once with every pin but ``CLK``
set to zero transitions at its own duty. The second figure is what the
clock edges alone cost, since the Liberty's ``CLK`` tables depend on the
state of ``D``, ``Q`` and the scan pins but not on their transitions. Its
share of the internal power was applied to sign-off's figure.

==================== ============== ==================
flops (6,095)        own session mW sign-off, by share
==================== ============== ==================
internal, clock pin  18.33          18.35
internal, data side  3.17           3.18
switching (Q nets)   0.67           0.67
leakage              0.00           0.00
==================== ============== ==================

So 83% of the flops' power is the clock pin. The data side (the ``Q``
output tables and the ``D``, scan and reset pins) is 3.2 mW, and the ``Q``
nets another 0.7 mW.

Power at three corners
----------------------

``make power-corners`` (``scripts/checks/power.mk``) simulates the locked
testbench with ``+test=workload`` on the final netlist in Verilator, with
the kit's cell and SRAM models, and counts the transitions and the time at
one of every net. Probe modules bound into the netlist expose all 61,494
nets, and ``scripts/checks/power_count.cpp`` reads them once per time step
after the step has settled. Verilator's own SAIF writer was tried first
and dropped: with the netlist traced, Verilator 5.046 stops with an internal
error (``V3Localize``) at the testbench's forked traffic task, and OpenSTA's
``read_saif`` rejects instance names with a ``/`` in them, which every
unit's cells have in this flat netlist. The run must print ``BENCH PASS``. It did, with
``returns_per_cycle 0.9982`` and 128,525 cycles, as the RTL bench does.
OpenSTA (``scripts/checks/power_corner.tcl``) then reads the layout, each
corner's Liberty (cells from the platform's lib folder, SRAMs from the
kit), sign-off's SPEF of that corner and the func SDC with propagated
clocks. Every pin of a net, and its port, gets the net's activity. The check
fails below 95% of pins annotated, on a missing input, on a bench that does
not pass and on a report line it cannot read.

=============== ===== ======== ========= ======= ===== ========== ============= ===== =========
corner          total internal switching leakage clock sequential combinational macro annotated
=============== ===== ======== ========= ======= ===== ========== ============= ===== =========
slow_1p08V_125C 47.47 36.91    10.49     0.074   21.75 18.27      4.85          2.60  99.76%
typ_1p20V_25C   58.69 45.84    12.84     0.016   27.48 22.18      5.89          3.14  99.76%
fast_1p32V_m40C 72.69 57.15    15.50     0.035   34.58 26.75      7.13          4.23  99.76%
sign-off, typ   58.84 45.85    12.97     0.016   27.59 22.20      5.89          3.15  100%
=============== ===== ======== ========= ======= ===== ========== ============= ===== =========

All figures are mW. The slow and fast rows are the project's own OpenSTA
analysis, not sign-off's figure, since sign-off gives power at typical
only. At 125 C the block draws 47.5 mW, less than at typical because the
slow corner's supply is 1.08 V. The highest figure is the fast corner's
72.7 mW at 1.32 V. 204,073 of 204,574 pins got an activity from the
simulation. The 501 left are the outputs of the dummy loads, which have no
net.

At typical we read 58.69 mW against sign-off's 58.84 mW, 0.15 mW (0.26%)
less. By class:

============= ======== ============ ==========
class (mW)    sign-off own session  difference
============= ======== ============ ==========
clock buffers 26.05    25.93        -0.113
dummy loads   1.45     1.45         +0.000
clock gates   0.10     0.10         +0.001
flops         22.20    22.18        -0.022
SRAMs         3.15     3.14         -0.016
other logic   5.89     5.89         -0.003
total         58.84    58.69        -0.153
============= ======== ============ ==========

Internal power agrees to 0.01 mW. The tree above the gates agrees to the
microwatt, and the 906 cells below the gates draw 0.119 mW less switching
power here, which is most of the difference. Those nets carry different
activities in the two simulations. For example, the buffer
``clkbuf_4_9_0_u_emitter/words_clk`` shows 2.0 uW of switching in
sign-off's table and 0.26 uW here, while each buffer of the ring's status
clock shows twice sign-off's internal power here (1.80 against 0.90 uW). Our count reads each
net once per time step after it has settled, so a zero-width pulse on a
gated clock is never counted. We did not trace the difference further. The
SRAMs' 16 uW is the switching of their data outputs, which sign-off's table
carries and which OpenSTA gives as zero here with the kit's SRAM Liberty.

The platform's cell Liberty (revision 0.1.3), which sign-off's power check
reads too, was used at every corner. The kit's own files (revision 0.1.4,
the ones the flow and timing read) differ in their pin capacitances and
give 47.94, 59.37 and 73.76 mW at slow, typical and fast (``--cell-liberty``
on the same activity).

The bad case ``make power-corners-bad`` drops the activity of every second
net and must fail on the share. It did:

::

    power-corners FAIL 3 faults, first: slow_1p08V_125C: 49.86% of pins annotated, under 95% (62 s)
    power_corners_bad PASS the check failed on the share of annotated pins

A run with a SPEF folder that does not exist ended ``power-corners FAIL 1
faults, first: not run: missing input .../slow_1p08V_125C.spef``.

What was not done
-----------------

- The simulation has zero delays, so glitch power in the logic is not
  counted at any corner.
- There is no SRAM Liberty at -40 C in the kit, so the fast corner reads
  the SRAMs' -55 C view.
- The slow corner is 1.08 V at 125 C. No figure was made at 1.20 V and
  125 C, for which the kit has no view.
- The target ran on r15's build only, not in a whole ``make signoff``, and
  it is not a step of ``make signoff``.
- The difference in gated clock activity against sign-off's table is not
  explained beyond the example above.
