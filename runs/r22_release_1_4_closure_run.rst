r22: release 1.4 closure run
============================

Release 1.4 mends the finds at NEIGHBOR_DIRS 4 once more. Release 1.3 gave
the two parent copies to the previous-column labels that the head's
previous beat had not joined, in direction order, so a beat whose left
neighbour and both diagonals held three such labels found its high diagonal
through the stage-11 find, three to four stall cycles even when one read
would have reached the root. The new run triple of ``make diag`` builds
that case in every tenth row of a column, and on release 1.3's RTL
(8f4e44d) the check failed:

.. code-block:: text

   triple: column 102 took 355 cycles for 256 beats, ret_ready low 99, 0 merges, 21 allowed
   triple: column 102 label words at most 20 cycles after their beats, 246 of 256 over the limit of 14, the first on row 10 at 16
   triple: column 102 at NEIGHBOR_DIRS 2 ret_ready low 3, 0 merges, label words at most 14 cycles

Each beat at NEIGHBOR_DIRS 4 now leaves, in two entries of its head, what it
learnt of its left and high-diagonal labels, which are the next beat's left
and low diagonal (156f158). A copy that a beat does not need reads its high
diagonal and then its left for the next beat. A head that sends its rows in
order then reads one label a beat. The entries' roots follow every merge,
as the merge list's roots do.

``make diag --dirs 3`` on 156f158 failed the same run: at three directions
the read ahead only held beats behind busy ports (ret_ready low 5 against 3
at two directions, the words of rows 0 to 7 at 15 cycles while column c-1's
merges drained). At three directions the two copies already serve the left
and low diagonal, so c68522c keeps the entries at four directions only. It
also adds the run ahead_merge, in which the return on row r merges X into W
while its high diagonal holds Y, a child of X that it has read ahead, and
the return on row r+1 meets only Y. With the entries' merge follow removed
the bench fails there (``component 17: got descriptor ... count 24 ...,
expected ... count 25``), and triple, pieces and the workload pass on that
mutant, so ahead_merge is what kills it.

``make diag`` on c68522c:

================================= ==================== ====================
figure                            8f4e44d (rel. 1.3)   c68522c (rel. 1.4)
================================= ==================== ====================
verdict, NEIGHBOR_DIRS 4          FAIL                 PASS
workload at 4, against 2          0.9994, 0.9982       0.9994, 0.9982
pieces, column c+1 low            12 of 40             12 of 40
triple, ret_ready low             99 of 21             3 of 16
triple, latest label word         20 cycles            14 cycles
ahead_merge                       (not in the check)   BENCH PASS
verdict, NEIGHBOR_DIRS 3          PASS                 PASS (0.9987, triple 3 of 16, 14)
================================= ==================== ====================

The other eleven testbench runs (backpressure, exhaust, flush, latency,
malformed, merges, reset, ring, seam, shapes, drain) were run by hand on
cases generated at NEIGHBOR_DIRS 3 and 4 with the benches that ``make diag``
builds, and passed. They are not part of any check.

NEIGHBOR_DIRS 2
---------------

The laid-out setting is NEIGHBOR_DIRS 2, where all new logic elaborates
away. Yosys proves union_find of c68522c equivalent to 8f4e44d's at
NEIGHBOR_DIRS 2, after ``proc`` (4,616 equivalence cells) and after a
generic synthesis (2,422), with 0 unproven; the same proof at
NEIGHBOR_DIRS 4 leaves 114 of 5,159 cells unproven. The flow's synthesis then gives
a ``1_synth.odb`` equal to r21's byte for byte. A first version declared
new signals at module level and tied them off at NEIGHBOR_DIRS 2. Synthesis
removes them, but their presence changed the order in which it met the
other cells, and the netlist came out different though equivalent. The
final RTL leaves union_find after ``proc`` at NEIGHBOR_DIRS 2 as release
1.3's, apart from the width of an unused tie-off, and line shifts in the
source change only the netlist's source attributes. Mutants drawn on
c68522c: 28 of 30 and 19 of 20, the same three survivors as release 1.3.

Closure run
-----------

A first ``make signoff`` at 156f158 was stopped during its clock-tree stage
when the NEIGHBOR_DIRS 3 failure came up. Run r22 is ``git clone`` of
c68522c into an empty folder, with the configuration's neighbour folder
present for the lock comparison, then ``make signoff NUM_CORES=12`` in one
piece, from 16:42 to 19:12 on 2026-12-28 (2 h 29 min). A CI pre-check of
the same commit ran beside it on 3 threads from 17:06 to 17:25, during
placement, the clock tree and global routing. After it, in the same folder, ``signoff run --record``
and ``signoff run --release`` ran in folders of their own, and ``make
views`` copied the views again.

Verdict lines:

================================================ ==========================================================
command                                          verdict
================================================ ==========================================================
``make signoff``, its sign-off step (11.5 min)   SIGNOFF PASS lidar_seg: 31 passed; not applicable:
                                                 frozen, levels, faults
``make signoff``, the whole                      ``19 passed, 0 failed``
``signoff run ... --record -j 8``, same build,   SIGNOFF PASS lidar_seg: 30 passed; not applicable:
own folder (beside the own checks)               frozen, levels, faults, record
``signoff run ... --release -j 12``, same        SIGNOFF PASS lidar_seg: 31 passed; not applicable:
build, own folder (11 min), after the record     frozen, levels, faults
================================================ ==========================================================

The record run wrote ``runs/signoff.csv`` equal to the committed file, and
``make views`` after the release run left the committed views unchanged
(``git status`` clean). Every own check passed, and every ``-bad`` target
failed on its planted fault.

Reproducibility
---------------

Every database of the run equals r21's byte for byte (sha1):

======================================= ============ ===========
file                                    sha1, first  against r21
======================================= ============ ===========
``1_synth.odb``                         c6f19cea36b7 equal
``2_floorplan.odb``                     449263ddbb3c equal
``3_place.odb``                         9d89990e1e2f equal
``4_cts.odb``                           d065c97397a9 equal
``5_1_grt.odb`` (after the trunk pass)  c5d19ebcca3f equal
``5_2_route.odb``                       d1970885b044 equal
``6_final.odb``, base                   5a029171091b equal
``eco_pre_route.odb``, round 1          23fb53367486 equal
``6_final.odb``, round 1                54f02437940a equal
``eco_pre_route.odb``, round 2          73fac25f96bf equal
``6_final.odb``, round 2 (final)        8d96cb7afea1 equal
``6_final.v``, round 2                  1c61c2a66cd6 equal
hand-off LEF and six Liberty files      --           equal
layout picture                          dd6ada5d2827 equal
======================================= ============ ===========

The synthesis netlist ``1_2_yosys.v`` differs from r21's only in the
source-line attributes of union_find's cells. Sign-off's 93 figures equal
r21's apart from the testbench's wall time (``rtl_simulation_s``, 12.4 s
against 16.2 s), so the release 1.3 figures of r21's record stand: setup
+0.154 ns at slow, hold +0.073 ns at fast, power 29.31 mW (clock 6.78 mW),
IR drop 0.062%, 3,359,957 um of wire. The own checks give r21's figures as
well: trunk report 456 nets and 0 faults, clock slew 0.220, 0.146 and
0.104 ns at slow, typical and fast (9,842 pins), power 23.94, 29.05 and
35.76 mW, scan shift through 9 chains (6,077 flops), floorplan check 146
of 146.

Stage ends, from the dates of the databases and logs:

======================================== ============ ==========
stage                                    end          time
======================================== ============ ==========
synthesis and floorplan                  16:45        2 min
placement                                16:59        14 min
clock tree                               17:11        12 min
global route with its repair             17:24        13 min
trunk pass                               17:27        3.5 min
detailed route                           17:47        20 min
ECO round 1 (final database)             18:05        --
ECO round 2 (final database)             18:20        --
reports, picture and hand-off views      18:39        19 min
sign-off                                 18:51        11.5 min
own checks and their faults              19:12        21 min
======================================== ============ ==========

Not run or not covered
----------------------

The kit deck's extra DRC rule sets, LVS inside the SRAMs and a timed
capture mode are not run, as in every run since r06. At NEIGHBOR_DIRS 4 a
beat whose read ahead waits behind a busy port costs a cycle that the same
beat does not cost at NEIGHBOR_DIRS 2; this is inside the merge stall that
the specification lists, and the workload shows no loss. An entry is lost
only on malformed input (a dropped or corrupted candidate, or a freed
label), and the next beat then reads the label itself, through the serial
find if both copies are taken. The runs at NEIGHBOR_DIRS 3 and 4 other than
``make diag``'s were run by hand once and are not kept as a check.
Sign-off's coverage and mutants run at NEIGHBOR_DIRS 2, where the entries
do not exist, so the new logic is covered only by ``make diag`` at 4; the
merge follow is the one part of it that was mutated by hand.
