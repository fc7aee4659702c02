lidar_seg design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan added five cases. Every finding is listed here with the
change it caused and the testbench run (``+test=NAME``) or flow step that
covers it. The status of each run is in the README's results table.

Plan review
-----------

== ========= ========= ============================================================= ================================================================ ===============================
#  class     severity  failing case                                                  fix                                                              covered by
== ========= ========= ============================================================= ================================================================ ===============================
1  operation serious   A pole on rows 10 to 30 of one head: each row's upper find    The same head's previous row is bypassed into stage 10 when it   test=shapes (one label per
                       starts before the row below has its label, so the pole         is within two stages, and resolved through the merge list        pole)
                       leaves as 21 objects
2  operation serious   Two rows fold into one label three cycles apart and the       The fold forwards the last three writes by label compare         test=shapes (two, three and
                       read meets the write on one edge                                                                                                four heads on one object)
3  operation serious   A car on columns 2044 to 6 folds to first 0 and last 2047,    Columns fold by distance back from the return's column modulo    test=seam (T = 2 and 1023)
   limits              times out while growing and the next column joins a freed     2048; T is 2 to 1023
                       label
4  operation serious   A U shape: arm 9 merges into 5, label 9 is freed and reused,  Merge record (child, root, head, column) on the object stream;    every run checks that each
                       and a receiver assigns arm 9 to the wrong object              a child is freed only after its record has been accepted         label word resolves to one
                                                                                                                                                       descriptor; test=merges
5  operation serious   Two merges in a row stop the back end four cycles while the   Registered stall into the front end, a skid entry at each        test=merges, test=backpressure
   budgets             front end delivers four returns into one skid entry           boundary, ``ret_ready`` falls with it
6  operation minor     With diagonals, a window label of row r+1 may be a merged     Window labels are resolved through the root bitmap and the       test=diag, built only when
                       child and a merge through it splits a component               merge list; a stale one costs a read in a free copy              NEIGHBOR_DIRS is above 2
7  limits    serious   256 elevation writes while ``rst_n`` is low lose 255; an      The ring refuses an update while a handshake is open, sets       test=ring, test=reset
                       update during a drain blocked by ``lbl_ready`` changes        ``dropped`` and shows ``busy``; the core takes its own copy of
                       registers under the core                                      the update and applies it only when drained
8  limits    serious   After a flush, column 501 reads label 0 of column 500 and     Every flush clears the previous-column table and the per-head    test=flush
                       folds into the freed label                                    state; a 6-bit column tag and the per-head column history
                                                                                     reject stale entries
9  limits    serious   The ground slope changes between two rows of a column and a   Ground settings are copied per head at that head's next column   test=ring
                       steep point passes as ground                                  start; elevation writes only while disabled
10 limits    minor     T = 2047 can never be exceeded modulo 2048                    T is 2 to 1023; the emitter walks allocated labels only          test=seam (both ends of T)
11 limits    minor     ``rst_n`` falls just before an edge and the port registers    Both edges of each reset pass a synchronizer; minimum lengths    test=reset
                       enter reset on different edges                                and first legal access are specified
12 limits    minor     A ``ring_shift`` in the first ring cycles after               The release latency and earliest access are specified            test=reset
                       ``ring_rst_n`` is lost and every field shifts
13 budgets   serious   Label 9 merges into 5; every later row finds 9 in two reads   A root bitmap in flops ends a find after one read when the       test=workload
                       and two merges per column give 0.74 returns per cycle         label or its parent is a root                                    (FIGURE returns_per_cycle),
                                                                                                                                                       test=merges
14 budgets   minor     One head faces a kerb with 128 live labels while 354 are      One pool of 512 labels; head kept in acc2; count 8 bits,         test=exhaust
                       free in other heads' pools                                    saturating
15 budgets   note      The south row of macros is 1,845 um; ``clk`` on the default   Parent copies may stack; clocks pinned on Metal5; the flow lifts floorplan check in CI,
                       Metal3 pin starts its trunk off the trunk layers; the clock   the clock gate for its wrapper                                    synthesis log; trunk report
                       gate cell is on the platform's do-not-use list                                                                                  at routing (not yet run)
== ========= ========= ============================================================= ================================================================ ===============================

Second review
-------------

== ================================================================ ======================================================================== ================================
#  failing case                                                     fix                                                                      covered by
== ================================================================ ======================================================================== ================================
1  Twenty bars joined in one column build a 19-step parent chain;   No depth limit. Parents strictly decrease, so every find ends; a         test=merges (20-bar staircase)
   a 16-step find limit stops at a merged child and splits the      non-root whose parent is not lower sets ``find_error`` and ends the find
   object
2  Two flushes in a row bring a 1-bit flush epoch back to its old   Every flush clears the previous-column table, the windows and the        test=flush (two flushes with a
   value, so a head idle across both joins freed labels             per-head state; the epoch bit is dropped                                 head idle across them)
3  A merge record waiting at the object port while the child is     The record carries the merge column, and a child is freed only when the  test=merges, test=backpressure
   freed and reused: the receiver maps the new use's words to the   object queue is empty, so its record has been accepted first
   old root
4  A head restarts 32 columns later and a 5-bit column tag matches  Each head keeps its last column in full; a column that is not the        test=flush (restart from column
   entries from the old column                                      successor ignores every previous-column neighbour                        100 to 133 with T = 10)
5  A component wider than a revolution loses its age at the second A word whose first column equals the current one while its last column   model unit test; not in a bench
   column 0 and reports a few columns                               is older gets first column ``c + 1``, so the extent saturates            run (a revolution is 524,288
                                                                                                                                             beats per head)
== ================================================================ ======================================================================== ================================
