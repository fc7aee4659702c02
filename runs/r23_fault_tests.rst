r23: tests for two faults that passed CI
=========================================

Two one-line faults in release 1.4's RTL passed every CI check:

======================= ========================================== =====================
file                    fault                                      seen with
======================= ========================================== =====================
``rtl/cfg_sync.sv``     ``find_error_sticky <= 1'b0;`` removed     NEIGHBOR_DIRS 2
                        from the reset branch
``rtl/union_find.sv``   ``s8_parent_copy[k] = ~share0[k];``        NEIGHBOR_DIRS 4
                        removed, the copy-1 parent select undriven
======================= ========================================== =====================

The RTL is unchanged. The runs below were made on a copy of 0279efc with the
test changes of this record, by hand, with Verilator 5.046.

find_error without reset
------------------------

Only a corrupted parent table sets ``find_error``, so the bit is never set
in any run, and a reset that fails to clear it shows only the power-up
state. Verilator gives every register, memory word and latch that no reset
sets the value of ``+verilator+rand+reset``: 0 by default, as in sign-off's
bench. The locked testbench on test=latency with the fault:

========================== ===============================================
initial state              outcome
========================== ===============================================
0 (sign-off's)             BENCH PASS
1                          BENCH FAIL at the status read of script line 266: find_error 1, expected 0
random, seed 7             BENCH PASS
========================== ===============================================

The RTL passes all twelve runs (the eleven of sign-off's bench and drain)
from state at 1; ``make power-on`` now runs them so (61 s, of which 52 s
build) and ``make power-on-bad`` plants the fault and passes only if
test=latency and test=malformed both fail on find_error (46 s):

.. code-block:: text

   power_on PASS 12 runs pass (61 s)
   latency from ones: BENCH FAIL: script line 266: status ... find_error 1 ..., expected ... find_error 0 ...
   malformed from ones: BENCH FAIL: script line 266: status ... find_error 1 ..., expected ... find_error 0 ...
   power_on_bad PASS the planted fault fails latency from ones, malformed from ones (46 s)

Copy-1 parent select
--------------------

A build of the NEIGHBOR_DIRS 4 bench with a print of every beat that
moved to stage 9 with copy 1 in use (a local change, not committed) ran all
sixteen generated cases at NEIGHBOR_DIRS 4. Copy 1 was in use on 6 beats,
all first beats after a flush (4 in drain, 2 in flush), which read ahead in
both copies and have no previous-column neighbours. With rows in order a
beat finds its left in an entry, and the row-255 beat reads row 0 for the
next column, so only copy 0 serves a label that a beat needs, and the
undriven select changes nothing at the ports.

The new generated run both_copies makes a head repeat an earlier row
(row 10, empty) before row 50 of column c. The return on row 50 then finds
neither its left nor its high diagonal in an entry, and both are merged
children of different roots, so copy 0 reads the left's parent and copy 1
the high diagonal's, and the return merges the two roots. Three column
groups on four heads give 12 such returns.

test=both_copies at NEIGHBOR_DIRS 4:

================ ============= ============================================================
RTL              state         outcome
================ ============= ============================================================
as committed     0, 1, random  BENCH PASS
select undriven  0             BENCH FAIL: component 7: got descriptor ... count 3 columns 105..106 ..., expected ... count 12 columns 104..107
select undriven  1             BENCH FAIL: component 11: got descriptor ... count 8 columns 109..111 ..., expected ... count 12 columns 109..112
================ ============= ============================================================

``make diag`` on the RTL, now with both_copies (98 s):

.. code-block:: text

   diag PASS NEIGHBOR_DIRS 4: workload 0.9994 against 0.9982, ahead_merge, both_copies, column 101 low 12 of 40, column 102 low 0 of 0, column 103 low 0 of 0, triple column 102 low 3 of 16, latency 14 (98 s)

and on a clone with the select undriven it fails at both_copies (103 s),
after diag and ahead_merge pass. ``make diag --dirs 3`` passes on the RTL
(workload 0.9987; both_copies needs the high diagonal and is left out at
3) and fails on the undriven select on its workload (``label 1 on head 0
while it is in use on head 2``): at three directions copy 1 serves the low
diagonal. ``make both-copies-bad`` builds the planted copy once and runs
both_copies from state at 0 and at 1; it passes only if both fail on a
descriptor (46 s).

CI
--

``bash .ci/run`` with an empty HOME in three fresh clones of 4fef9fc, run
side by side on NUM_CORES 4 each:

================================ ============================== ===============================
clone                            failed steps                   result
================================ ============================== ===============================
as committed                     none                           9 passed, 0 failed, 27 min 46 s
``find_error_sticky`` no reset   power_on, both_copies_bad      7 passed, 2 failed
select undriven                  diag, both_copies_bad          7 passed, 2 failed
================================ ============================== ===============================

In the first fault clone all twelve power_on runs fail on find_error, and
both_copies_bad's run from state at 1 fails on find_error rather than on a
descriptor. In the second, diag fails at both_copies, and both_copies_bad
cannot find the statement it replaces.
