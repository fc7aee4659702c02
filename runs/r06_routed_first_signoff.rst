r06: first routed database, GDS and whole sign-off run
======================================================

Commands: ``make route NUM_CORES=8`` and ``make final NUM_CORES=8`` after
r05 (flow of 554bf38, with fill allowed in the fences as committed in
5685b1f), then ``signoff run signoff/lidar_seg.toml -j 12 --out
build/signoff`` on 6_final.odb and 6_final.gds. The RTL is the frozen one
(4a40dba).

Routing and GDS
---------------

Detailed routing converged in nine iterations, two rounds of antenna repair
included, in 24 min 24 s on 8 threads::

    violations by iteration: 14742 2919 2291 16 0 | 494 38 22 0
    Total wire length = 3505837 um.
    [INFO ANT-0002] Found 0 net violations.
    Design area 1852009 um^2 62% utilization.

The first fill stage stopped on the stock placement check, which reads every
lane-fence member as misplaced (``[WARNING DPL-0008] Region placement check
failed (6449)``). The fence-aware check now runs around fill, and fill may
sit in the fences. Fill, final report, GDS merge and the picture took 4 min.
check_floorplan.py on 6_final.def: 146 passed, 0 failed.

Sign-off
--------

=========== ====== =====================================================================================================
check       result figure
=========== ====== =====================================================================================================
lock        pass
design      pass   14 of 14
size        pass   47,525 logic cells against the 64,000 ceiling
bench       pass   15 of 15; returns per cycle 0.998, label latency 12
coverage    pass
mutants     pass   survivors 18 and 25, as before
equiv       pass   compared with scan_en and test_mode at 0
crossings   pass
antenna     pass
grid        pass
macros      pass
power       pass
ir          pass   static, VDD and VSS fed over their 28 TopMetal1 pins
corners     pass
parasitics  pass
sdc         pass
constrained pass
exceptions  pass
structure   fail   20 constant outputs, obj_data[125:106]
placement   fail   region check on 6,449 fence members (groups kept)
electrical  fail   437 pins over 1.0 ns of slew at the slow corner, 10 scan ports unbuffered
slack       fail   slow setup -0.757 ns, 298 endpoints; hold -0.050 (slow), -0.010 (fast), -0.180 ns (scan_shift, rst_n)
clocks      fail   one clock pin at 174 ps at typical (limit 150)
routing     fail   one VDD-VSS short on Metal4 at (30.383, 602.220) um
gatesim     fail   0 of 22: the bench read a label word before the reset had acted
=========== ====== =====================================================================================================

Each pass above was a pending row, which the run asked to remove, so the
verdict line was FAIL. rtl passed as well (compared with scan_en and
test_mode at 0). LVS passed 11 of 12 items and found one short, VDD with VSS
at the tie cell u_acc0/u_macro_10 (1818.72, 255.15) um, in the east lane
channel next to u_acc0; the SRAMs are black
boxes to it.

The kit's DRC deck found 2,058 M2.b, 5 M4.b, 4 M4.a and 143 NW.b1
violations, every one of them on the two lines where stacked SRAMs abut
(y 602 um in the west stack, u_elev on u_prev1, and y 642 um in the east
stack, u_acc2 on u_acc1). The routing short at (30.383, 602.220) um lies on
the same line. The stacks need a gap between their macros, a floorplan
change for the next pass. Two of the deck's extra rule sets had not ended
when this record was written.

Causes and fixes
----------------

* gatesim: from all-ones registers the label stream offered a word in the
  first cycles, before the reset synchronizer had acted, and the bench's
  monitor took it. The monitor now starts at the first reset release. Run
  again (``--only bench,gatesim``): 22 of 22.
* structure: bits 125:106 of the object stream are zero in both record
  kinds, so they are listed under [[allow]]. Run again on the same netlist
  (``--only placement,structure``): pass.
* placement: the stock check reads the fence members as misplaced whether
  they sit in a group or in the region alone. The fences are checked and
  dissolved just before fill (flow/route/release_groups.tcl), since nothing
  is placed after routing. Fill and the final stage run again on the same
  routed database (flow variant rel, ``signoff run --only placement -D
  variant=rel``): pass, with no region or group left in the DEF.
* slack: the worst setup paths run through the union-find's control
  registers, which lost 0.73 ns between the tree (WNS +0.001 ns with
  placement parasitics) and the extracted layout. No ECO has been run yet.
  The scan_shift hold miss is the rst_n port into the first synchronizer
  stage, which the flow does not see because the functional SDC treats
  rst_n as asynchronous.
* electrical: the worst slews are buffers that repair left at buf_1 on long
  routed nets. The unbuffered scan ports come from stitching after port
  buffering.

The project's own checks
------------------------

========================= ====== =============================================================
check                     result figure
========================= ====== =============================================================
check_floorplan.py        pass   146 passed, 0 failed (6_final.def)
scan-shift                pass   9 chains of 746 (7), 740 and 115 flops, 6,077 scan flops, 47 s
xcheck                    fail   ret_ready, lbl_valid, obj_valid and ring_sout unknown after reset
trunk-report              fail   393 of 729 trunk nets with wire on Metal2/3 (11.9 mm)
clock-slew                pass   worst 0.208 ns at slow, 0.181 ns at fast
port-clocks               report clk port registers 1.787 to 2.122 ns at slow (mean 1.995)
========================= ====== =============================================================

The trunk, clock-slew and port-clock figures were read on 5_2_route.odb,
which differs from 6_final.odb only by fill. xcheck fails because both
resets are released together at their minimum length: the core leaves reset
before the ring's reset has acted, and its request synchronizer then samples
the ring's unreset update_request, so a random update is taken. With the
core released after the ring, every control output stays known. The bench's
power-on reset holds both resets longer than the ring needs, so it does not
show this. The fix (asserting the ring reset without waiting for its
synchronizer, or a stated power-up order) is RTL or specification work for
the next pass. The trunk rule holds on every trunk net and all Metal4 and
Metal5 length is at double width, but global routing's clock layer range did
not keep the detailed router off Metal2 and Metal3.
