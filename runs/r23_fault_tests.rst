r23: tests for two faults that passed CI
=========================================

Two one-line faults in release 1.4's RTL passed every CI check:

======================= ========================================== ============================== ===============================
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
