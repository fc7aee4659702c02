lidar_seg design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan added five cases. Every finding is listed here with the
change it caused and the testbench run (``+test=NAME``) or flow step that
covers it. The status of each run is in the README's results table.

Plan review
-----------

.. list-table::
   :header-rows: 1

   * - #
     - class
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - operation
     - serious
     - A pole on rows 10 to 30 of one head: each row's upper find starts before the row below has its label, so the pole leaves as 21 objects
     - The same head's previous row is bypassed into the decision stage when it is within two stages, and resolved through the merge list
     - test=shapes (one label per pole)
   * - 2
     - operation
     - serious
     - Two rows fold into one label three cycles apart and the read meets the write on one edge
     - The fold forwards the last three writes by label compare
     - test=shapes (two, three and four heads on one object)
   * - 3
     - operation, limits
     - serious
     - A car on columns 2044 to 6 folds to first 0 and last 2047, times out while growing and the next column joins a freed label
     - Columns fold by distance back from the return's column modulo 2048; T is 2 to 1023
     - test=seam (T = 2 and 1023)
   * - 4
     - operation
     - serious
     - A U shape: arm 9 merges into 5, label 9 is freed and reused, and a receiver assigns arm 9 to the wrong object
     - Merge record (child, root, head, column) on the object stream; a child is freed only after its record has been accepted
     - every run checks that each label word resolves to one descriptor; test=merges
   * - 5
     - operation, budgets
     - serious
     - Two merges in a row stop the back end four cycles while the front end delivers four returns into one skid entry
     - Registered stall into the front end, a skid entry at each boundary, ``ret_ready`` falls with it
     - test=merges, test=backpressure
   * - 6
     - operation
     - minor
     - With diagonals, a window label of row r+1 may be a merged child and a merge through it splits a component
     - Window labels are resolved through the root bitmap and the merge list; a stale one costs a read in a free copy
     - ``make diag`` (scripts/checks/diag_throughput.py): test=diag, test=pieces and test=triple at NEIGHBOR_DIRS 4, and the workload's returns per cycle at 4 against 2
   * - 7
     - limits
     - serious
     - 256 elevation writes while ``rst_n`` is low lose 255; an update during a drain blocked by ``lbl_ready`` changes registers under the core
     - The ring refuses an update while a handshake is open, sets ``dropped`` and shows ``busy``; the core takes its own copy of the update and applies it only when drained
     - test=ring, test=reset
   * - 8
     - limits
     - serious
     - After a flush, column 501 reads label 0 of column 500 and folds into the freed label
     - Every flush clears the previous-column table and the per-head state; a 6-bit column tag and the per-head column history reject stale entries
     - test=flush
   * - 9
     - limits
     - serious
     - The ground slope changes between two rows of a column and a steep point passes as ground
     - Ground settings are copied per head at that head's next column start; elevation writes only while disabled
     - test=ring
   * - 10
     - limits
     - minor
     - T = 2047 can never be exceeded modulo 2048
     - T is 2 to 1023; the emitter walks allocated labels only
     - test=seam (both ends of T)
   * - 11
     - limits
     - minor
     - ``rst_n`` falls just before an edge and the port registers enter reset on different edges
     - Both edges of each reset pass a synchronizer; minimum lengths and first legal access are specified
     - test=reset
   * - 12
     - limits
     - minor
     - A ``ring_shift`` in the first ring cycles after ``ring_rst_n`` is lost and every field shifts
     - The release latency and earliest access are specified
     - test=reset
   * - 13
     - budgets
     - serious
     - Label 9 merges into 5; every later row finds 9 in two reads and two merges per column give 0.74 returns per cycle
     - A root bitmap in flops ends a find after one read when the label or its parent is a root
     - test=workload (FIGURE returns_per_cycle), test=merges
   * - 14
     - budgets
     - minor
     - One head faces a kerb with 128 live labels while 354 are free in other heads' pools
     - One pool of 512 labels; head kept in acc2; count 8 bits, saturating
     - test=exhaust
   * - 15
     - budgets
     - note
     - The south row of macros is 1,845 um; ``clk`` on the default Metal3 pin starts its trunk off the trunk layers; the clock gate cell is on the platform's do-not-use list
     - Parent copies may stack; clocks pinned on Metal5; the flow lifts the clock gate for its wrapper
     - floorplan check in CI, synthesis log; trunk report at routing (not yet run)

Second review
-------------

.. list-table::
   :header-rows: 1

   * - #
     - failing case
     - fix
     - covered by
   * - 1
     - Twenty bars joined in one column build a 19-step parent chain; a 16-step find limit stops at a merged child and splits the object
     - No depth limit. Parents strictly decrease, so every find ends; a non-root whose parent is not lower sets ``find_error`` and ends the find
     - test=merges (20-bar staircase)
   * - 2
     - Two flushes in a row bring a 1-bit flush epoch back to its old value, so a head idle across both joins freed labels
     - Every flush clears the previous-column table, the windows and the per-head state; the epoch bit is dropped
     - test=flush (two flushes with a head idle across them)
   * - 3
     - A merge record waiting at the object port while the child is freed and reused: the receiver maps the new use's words to the old root
     - The record carries the merge column, and a child is freed only when the object queue is empty, so its record has been accepted first
     - test=merges, test=backpressure
   * - 4
     - A head restarts 32 columns later and a 5-bit column tag matches entries from the old column
     - Each head keeps its last column in full; a column that is not the successor ignores every previous-column neighbour
     - test=flush (restart from column 100 to 133 with T = 10)
   * - 5
     - A component wider than a revolution loses its age at the       A second column 0 and reports a few columns
     - word whose first column equals the current one while its last column   te is older gets first column ``c + 1``, so the extent saturates
     - st=seam (one head sends only rows 0 and 255 for 2,054 columns); model unit test

Clock gating review
-------------------

Release 1.2 clocks the registers that hold for most cycles through clock gates
chosen by their measured activity (run t19). The cases below belong to that
change.

.. list-table::
   :header-rows: 1

   * - #
     - class
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - budgets
     - serious
     - The free bitmap's gate takes ``alloc_now``, which ends the stage-11 decision (the worst setup path of release 1.1, +0.021 ns at slow). The gate samples its enable ahead of the bitmap by the delay of its branch of the tree (up to 1.5 ns in run r05's tree), so setup fails at slow once the tree is built
     - The gate opens on a wider condition from registers: an object beat at stage 11 with no usable candidate while a label is free, or a freed label, or a clear. The bitmap's data still takes ``alloc_now``
     - test=workload and test=exhaust, sign-off's rtl check, which proves the gate as an enable, and 6.24 ns of setup slack at the GATE pin at placement with ideal clocks (t19). Setup with the tree built is checked by the next layout run
   * - 2
     - operation
     - serious
     - A flush ends with ``clear_start``, which sets both bitmaps and restarts the clear counters. A gate whose enable lacks it keeps the old bitmap, and the first return after the flush joins a label from before it
     - Every gate over a register with a clear takes ``clear_start`` in its enable, and the clear counters also take ``clearing``
     - test=flush, test=reset
   * - 3
     - budgets
     - minor
     - The three accumulator lanes carry identical control fields, which synthesis keeps once. A gate per lane over them gives each lane a clock of its own, so the copies stay apart, and the emitter's label pipe no longer merges with them: 127 more flops
     - Only the lanes' data words are gated, and the control fields stay on the free clock
     - flop count of the generic netlist (t19)

Previous-column entries
-----------------------

Release 1.4 keeps, per head, what a beat learnt of its left and high-diagonal
labels, so that the head's next beat reads neither. The cases below were
worked through this change.

.. list-table::
   :header-rows: 1

   * - #
     - class
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - operation
     - serious
     - Column c's return on row r meets D on the left, A on the low diagonal and C on the high one, where A and C were merged into D in column c-1 and the empty row r-1 joined nothing. Two copies give two reads a beat, so C went through the stage-11 find: 4 stall cycles per return and label words at 16 to 20 cycles (release 1.3)
     - Each beat leaves its left and high-diagonal labels resolved in two entries of its head, and a copy it leaves free reads them for the next beat. A head that sends its rows in order then reads only its high diagonal
     - ``make diag``, test=triple at NEIGHBOR_DIRS 4: ret_ready low only for forced emitter slots, every label word within 14 cycles, as at NEIGHBOR_DIRS 2
   * - 2
     - operation
     - serious
     - An entry is written as its beat enters stage 11, and that beat or a later one of another head can then merge the entry's root. A stale root joins the next beat to a child
     - An entry's root follows every merge, as the merge list's roots do
     - ``make diag``, test=ahead_merge at NEIGHBOR_DIRS 4: the return on row r+1 has only Y on the left, which the return on row r read ahead while its root was X, and which that return then merged into W. With the follow left out, the bench fails on a descriptor with one return too few
   * - 3
     - operation
     - minor
     - An early read for the next beat that gives way to a busy port leaves that beat without its entry, so two such beats in a row leave three reads for the third
     - The beat waits for the port, as a beat with a read of its own does. This is the blocked read that the merge stall already counts
     - ``make diag``: the workload at NEIGHBOR_DIRS 4 takes no more cycles than at 2
   * - 4
     - operation
     - minor
     - A candidate dropped on a free root or stopped on a corrupted table has no root to pass on, and a freed label can be allocated again
     - Such a candidate leaves no entry, and an entry whose label is freed is dropped, so the next beat reads the label itself
     - test=malformed at NEIGHBOR_DIRS 2 only. At 4 it was run by hand for release 1.4 (run r22's record), not in CI

Fault tests
-----------

Two one-line faults in the RTL of release 1.4 passed every CI check. Each
case below gives the test that was missing; the RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - #
     - class
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - test
     - minor
     - ``find_error_sticky`` without its reset. Only a corrupted parent table sets ``find_error``, which no input at the ports makes, so the bit can only show the state it powers up in, and sign-off's bench starts every register that no reset sets at 0
     - ``make power-on`` runs the testbench's twelve runs with that state at 1. Every case reads the status word before its first control frame and expects ``find_error`` clear
     - ``make power-on`` and ``make power-on-bad`` in CI: the fault fails test=latency and test=malformed on the status read at script line 266
   * - 2
     - test
     - minor
     - The copy-1 parent select ``s8_parent_copy`` left undriven at NEIGHBOR_DIRS 4. With rows in order a beat finds its left in an entry and reads only its high diagonal in copy 0, so copy 1 only reads ahead, and the first beat after a flush, which reads ahead in both copies, has no previous-column neighbours. Instrumented runs of all sixteen generated cases at NEIGHBOR_DIRS 4 showed copy 1 in use only after flushes (6 beats, in flush and drain)
     - New ``make diag`` run both_copies: a head repeats an earlier row before row r, so the return on row r reads its left and high diagonal, two merged children of different roots, in copy 0 and copy 1 in one cycle and merges the roots
     - ``make diag`` in CI, and ``make both-copies-bad`` in CI: with the select undriven the run fails on a descriptor, from state at 0 and at 1

Clock tree review
-----------------

Release 1.2 replaces the stock tree of sg13g2_buf_16 with a planned one
(buf_2 leaves, buf_8 branches every 250 um, no dummy loads; run t18). The
cases below belong to that change.

.. list-table::
   :header-rows: 1

   * - #
     - class
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - budgets
     - serious
     - With gates and SRAM pins two to a leaf, u_parent0's clock pin shared its last delay buffer with u_emitter's gate, so no buffer could go and the pin stayed 0.43 ns after its target. The find path through the parent SRAM then missed setup by 0.275 ns at the tree step
     - The SRAM clock advance gives such a pin a copy of the shared buffer, fed from one level further up, and steps it up a level at a time until it reaches its target. Moving the pin itself onto the net above made it a trunk net, which the trunk pass could not route to the pin (run t20: 20 shorts at four SRAM clock pins)
     - Tree step and trunk pass of run t22, where every SRAM clock pin reached its target on a leaf net and the trunk pass left no violation. No copy was needed there, since the gate balance had moved u_emitter's gate off that leaf, so the copy path has not run yet. Setup at sign-off of run r16, the same tree: +0.195 ns at slow
   * - 2
     - budgets
     - minor
     - The ``clk`` root net is one long net from the west edge, and the placement estimate prices it at 0.44 ns of slew at slow, over the 0.4 ns clock limit
     - None in the tree. The net is a trunk routed on Metal5 at double width, where release 1.1's read 0.161 ns once extracted
     - sign-off's clock slew and electrical checks, ``make clock-slew`` at every corner and mode. Run r16 passed both (132 ps sign-off's worst, 0.328 ns at slow in ``make clock-slew``), and r17 too (129 ps, 0.199 ns), as did the release 1.2 closure run r18 with the same figures. The release 1.3 closure run r21 passed both with the check reading each corner on its own parasitics: 133 ps, and 0.220 ns at slow on max RC
   * - 3
     - power
     - minor
     - The trees below the clock gates are built of buf_8 only, since the builder offers no leaf cell there. A gate whose enable is high most of the time costs about 12 uW for each such buffer
     - None. The enables were measured on the workload (run t19), and gates were put only where they are mostly low
     - sign-off's power on the reference workload
   * - 4
     - layout
     - serious
     - The trunks feed sg13g2_buf_2 leaves and clock gates over spans of up to 500 um, and the root buffers sit behind 1,083 um of Metal5 from the ``clk`` pin. Held as fixed wiring, the trunks reach no antenna repair, and run r16 broke the kit's ratio of 200 on 12 trunk nets (up to 314)
     - A diode beside every trunk sink whose straight distance to its driver would reach half the ratio (``flow/route/trunk_antennas.tcl``), 645 diodes on r16's tree, all 14 failing pins among them. In the trunk pass each diode's guides span its pin and the nearest other pin, since a diode 7 um off joined the trunk elsewhere (r17, ratio 220). Where the router joins a diode to its pin through Metal5, the trunk pass redraws the join as a Metal4 jog (``flow/route/trunk_diodes.tcl``), since run r19 broke the ratio on two such nets (220 and 347)
     - ``check_antennas`` on r17's trunk-pass database: 0 violations. Sign-off's antenna check on r17's final layout: 0 nets (618 trunk diodes), and on r18's, the same layout rebuilt: 0 nets. On release 1.3's tree, the trunk pass of r20 drew 8 Metal4 jogs and left 0 trunk nets with a violation, and sign-off's antenna check passed on r20's final layout and on r21's, the same layout rebuilt
   * - 5
     - layout
     - serious
     - The builder buffers a branch only where it runs 250 um, so the roots of three small gated trees drove 32, 16 and 16 buffers against the fanout limit of 8 (run r16, sign-off's electrical check)
     - Clock nets over the limit are split by location after the tree, each group behind a copy of the driver (``flow/cts/clock_fanout.tcl``), 8 buffers on r16's tree
     - r17's tree step split 3 nets with 8 buffers and left no clock net over 8 loads. Sign-off's electrical check on r17's final layout: 0 fanout pins over, largest 8, and the same on r18's and on release 1.3's r21
