t19: enable activity and clock gating of the RTL
================================================

Release 1.1 spends 22.1 mW of its 58.8 mW in the scan flops, most of it on
their clock pins, and a flop held by an enable mux pays that in every cycle.
We measured how often each register group of the RTL may load on the
reference workload and moved the groups that hold for most cycles behind
clock gates. The RTL is release 1.1's (commit 589552a) with the changes
below.

Measurement
-----------

``scripts/checks/enable_activity.py`` reads the RTL with Yosys (read_slang,
``proc``, ``memory_map``, ``opt_dff -nosdff``), so that every register loads
under a single enable net, and groups the flops by clock, enable and always
block. A group with no enable is one named register. The script brings every
enable, gated clock and register output of the generic netlist out as ports,
binds a counter module to them and runs the locked testbench
(``+test=workload``) on it in Verilator. It counts the cycles in which each
group may load (its gate open and its enable high), and the cycles in which
its value changes, which is a lower bound for any enable. Both are counted
over the whole run (128,525 ``clk`` cycles, the span that sign-off's power
reads, since the configuration sets no window) and over the traffic window from the first accepted beat to the last
(61,552 cycles). The run must end ``BENCH PASS``, and a missing count, a
tool error or a failed bench fails the script.

::

    python3 scripts/checks/enable_activity.py --out build/enable_activity/base --threads 4

The script's summary on release 1.1's RTL, and its failure on a bad input
(a test name the testbench does not know, ``--test nosuch``):

::

    cycles clk 128525 ring_clk 27214, traffic window clk 61552 ring_clk 13034
    groups 319, flops 6029, behind a gate 2250
    figures returns_per_cycle=0.9982
    enable_activity PASS test=workload, 319 groups, 55 s

    enable_activity FAIL build/enable_activity/bad/obj/bench failed (1), see build/enable_activity/bad/run.nosuch.log
    (the testbench: case files missing in tests/cases/nosuch)

Activity on release 1.1
-----------------------

The groups that do not sit behind a gate, sorted by the flops that a gate
would stop over the run, flops x (1 - enable duty). A group with no enable
loads in every cycle, so its change rate over the run stands in for the duty
(marked "none"). Three lanes or four heads of one kind are one row. Duty and
change are percentages of ``clk`` cycles, saving is in flops.

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - enable, run
     - enable, traffic
     - change, traffic
     - saving
     - decision
   * - ``u_uf.root_map``
     - 512
     - none
     - none
     - 0.22
     - 511
     - gated
   * - ``u_uf.free_map``
     - 512
     - none
     - none
     - 0.55
     - 510
     - gated, wider enable
   * - ``u_acc_laneN.pin_word``
     - 32 x 3
     - 15.6
     - 32.4
     - 31.7
     - 81
     - gated
   * - ``u_acc_laneN.wr_data``, ``hist1_data``, ``hist2_data``
     - 32 x 9
     - none
     - none
     - 79 to 92
     - 18 to 20 each
     - gated on the valid bits
   * - ``u_acc_laneN.s13_word``, ``s14_word``
     - 32 x 6
     - none
     - none
     - 75 to 99.7
     - 16 to 17 each
     - gated on the valid bits
   * - ``u_uf.s9_*``, ``s10_*``, ``s11_*``
     - 153
     - 47.8
     - 99.8
     - 99.8
     - 79
     - not gated
   * - ``u_ground.seen``, ``last_column``
     - 48
     - 47.8
     - 99.8
     - 0.39
     - 25
     - gated on a column start
   * - ``u_emitter.current``
     - 44
     - 47.9
     - 99.9
     - 0.39
     - 23
     - gated on a new column
   * - ``u_uf.s10_parent_*``
     - 21
     - 0.09
     - 0.18
     - 0.15
     - 21
     - not gated, late enable
   * - ``u_uf.last_label``, ``last_labelled``
     - 40
     - 47.8
     - 99.8
     - 3.7
     - 21
     - not gated, late enable
   * - ``u_ingest.pin_beat``
     - 38
     - none
     - none
     - 99.8
     - 20
     - not gated
   * - ``u_prev_lane.write_data``, ``u_uf.pw_entry``
     - 32 x 2
     - none
     - none
     - 96.6
     - 17 each
     - not gated
   * - ``u_lbl_out.lbl_data``
     - 32
     - 47.8
     - 99.8
     - 99.8
     - 17
     - not gated
   * - ``u_sync.cfg_timeout``
     - 10
     - 0
     - 0
     - 0
     - 10
     - gated
   * - ``u_emitter.live_count``
     - 10
     - 0.30
     - 0.55
     - 0.55
     - 10
     - gated
   * - ``u_uf.clear_count``, ``u_prev_lane.clear_address``
     - 9 x 2
     - 0.80
     - 0
     - 0
     - 9 each
     - gated with their flags
   * - ``u_emitter`` pending, free label, label and pointer; ``u_uf.find_address``, ``find_parent_pin``
     - 46
     - 0.09 to 7.2
     - 0 to 15
     - 0 to 15
     - 45
     - not gated
   * - front-end pipeline stages (19 groups)
     - 1,233
     - 99.9
     - 99.8
     - 98 to 99.8
     - 1
     - not gated

The already gated groups held 2,250 flops behind 48 gates. The busiest were
the neighbour test's per-head windows (25% in traffic) and the previous-column
pin registers (50%).

Gated groups
------------

Each gate is a ``lidar_cg`` as in the other units, one per enable condition.
Every enable comes from registers or from a few levels of logic on them,
because the gate samples its enable earlier than its registers sample their
data, by the delay of its branch of the tree (up to 1.5 ns at slow in run
r05's tree). The duties below are from the script on the gated RTL.

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - enable
     - open, run
     - open, traffic
   * - ``u_uf.u_cg_free_map``
     - 512
     - object beat at stage 11 with no usable candidate while a label is free; freed label; ``clear_start``
     - 0.30
     - 0.55
   * - ``u_uf.u_cg_root_map``
     - 512
     - merge record; freed label; ``clear_start``
     - 0.21
     - 0.36
   * - ``u_uf.u_cg_clear``
     - 11
     - ``clear_start``, ``clearing``
     - 0.80
     - 0
   * - ``u_acc_laneN.u_cg_s13``
     - 32 x 3
     - ``acc_valid``
     - 18.5
     - 38.6
   * - ``u_acc_laneN.u_cg_s14``
     - 32 x 3
     - ``s13_valid``
     - 18.5
     - 38.6
   * - ``u_acc_laneN.u_cg_pin``
     - 32 x 3
     - ``s13_read``
     - 15.6
     - 32.4
   * - ``u_acc_laneN.u_cg_write``
     - 32 x 3
     - ``s14_valid``
     - 18.5
     - 38.6
   * - ``u_acc_laneN.u_cg_hist1``
     - 32 x 3
     - ``wr_en``
     - 18.5
     - 38.6
   * - ``u_acc_laneN.u_cg_hist2``
     - 32 x 3
     - ``hist1_valid``
     - 18.5
     - 38.6
   * - ``u_ground.u_cg_column``
     - 48
     - column start at stage 2
     - 0.19
     - 0.39
   * - ``u_emitter.u_cg_current``
     - 44
     - operation with a column new to its head
     - 0.19
     - 0.39
   * - ``u_emitter.u_cg_live``
     - 10
     - allocation; freed label; ``clear_start``
     - 0.30
     - 0.55
   * - ``u_sync.u_timeout_gate``
     - 10
     - timeout update applied
     - 0
     - 0
   * - ``u_prev_lane.u_cg_clear``
     - 11
     - ``clear_start``, ``clearing``
     - 0.80
     - 0

Lane 2's ``s13_word`` and ``s14_word`` are 25 flops, since synthesis drops
the constant bits of its column word. In all, 26 gates were added, and
3,970 of the 6,029 flops of the generic netlist are now gated (2,250 before).
The flop count itself is unchanged.

An estimate of what this stops, from sign-off's instance table of run r15
(power at typical on the workload): the 1,734 flops of the new groups drew
8.95 mW of internal and switching power there, and with each group's gate
closed for the measured fraction of the run they would draw 0.59 mW, a
saving of about 8.4 mW of the scan flops' 22.1 mW. The leaf buffers that stop
below the new gates come on top, and the 26 gates' own power and any change
of the tree are not counted. Sign-off's power on a routed layout of this RTL
is the measure, and none was built here.

Why each group, in the words of its RTL change:

* Free and root bitmaps: they change in 0.55% and 0.22% of the traffic
  cycles and loaded in every one. The free map's exact enable,
  ``alloc_now``, ends the stage-11 decision (the release's worst setup path,
  +0.021 ns), so its gate takes a wider one from registers.
* Accumulator lanes: the data words are read only under the valid bit beside
  them, which is set in 39% of the traffic cycles. The words loaded in every
  cycle and changed in 75% to 99.7% of them. The control fields stay on the
  free clock, because gating them per lane kept synthesis from sharing them
  between the three lanes (127 more flops in a first version).
* Ground filter columns and emitter columns: 0.39% of the traffic cycles
  bring a new column to a head, and the registers loaded on every beat.
* Clear counters, live count and timeout: 0 to 0.8% of the cycles.

Not gated, and why:

* The pipeline stages of the front end (1,233 flops) and the union-find's
  stages 9 to 11 (153) load whenever the pipeline advances, 99.8% of the
  traffic. They stop only while the block is idle, which is half of this run
  but not the block's use.
* ``s10_parent_*`` (21 flops) and ``last_label`` (40) have exact enables that
  follow the stage-11 decision (``move_9_10``, ``s11_leave``), and
  ``last_label`` is written by head index. They were left alone to keep the
  worst path as it is.
* ``pin_beat``, ``write_data``, ``pw_entry`` and ``lbl_data`` change in
  96% to 99.8% of the traffic cycles.
* The emitter's pending label, free label, label and pointer and the find
  registers (46 flops in five groups of 9 or 10) were not reached in this
  change. Their enables come from the emitter's and the stage-11 state
  machines.

Results
-------

Testbench, mutants and coverage (``signoff run signoff/lidar_seg.toml --only
lock,design,bench,coverage,mutants -j 4``), before on release 1.1's RTL and
after on the gated RTL:

============================= =============== ===============
figure                        release 1.1 RTL gated RTL
============================= =============== ===============
verdict                       PARTIAL, 5 of 5 PARTIAL, 5 of 5
                              passed          passed
returns_per_cycle             0.9982          0.9982
label_latency_cycles          12              12
merge_stall_cycles            1.56            1.56
bench runs                    15 of 15        15 of 15
coverage, lines               99.44%          99.45%
coverage, branches            98.46%          98.48%
mutants, general draw         28 of 30        28 of 30
mutants, control draw         20 of 20        20 of 20
============================= =============== ===============

The two survivors are the same as before (``list_valid[2]`` stuck at 0 and
the clear of ``find_error_sticky``). A first version of the clear counters
kept their ``else if (clearing)`` under a gate that opens only while clearing,
and coverage reported the dead branch. The counters now count in a plain
``else``.

Synthesis (``make synth NUM_CORES=4``, the flow's own cell count) against
run r15's:

=================== ============= =============
figure              r15           gated RTL
=================== ============= =============
flops               6,159         6,159
clock gates         50            76
buffers             4,037         3,995
inverters           5,327         5,247
other logic         35,989        36,122
logic cells         47,525        47,604
logic area          661,403 um2   664,179 um2
=================== ============= =============

The flop count is unchanged and the gates add 26 cells of 31 um2. A synthesis
of release 1.1's RTL with the same flow gave r15's figures exactly, so the
whole 2,776 um2 follows from the change, though not only in the edited units:
``ret_ingest`` and the two beam lanes, which the change does not touch, came
out 2,023 and 688 um2 larger each, while the three accumulator lanes lost
about 600 um2 each with their enable muxes.

The floorplan sizes the die from the synthesized area at 52% utilization
(``flow/floorplan/outline.tcl``), and at this size the die moves when the
cell area grows by 50 um2. With the gated RTL it would be 2,169.60 x
1,447.74 um (3,141,017 um2), over the 3,131,000 um2 goal and no longer the
frozen die. The flow needs the die fixed at 2,167.68 x 1,443.96 um before
this RTL is laid out.

Equivalence before layout: the flow's synthesized database stands in for
the final one (``1_synth.odb`` copied into a variant of its own), and
``signoff run signoff/lidar_seg.toml --only size,rtl,equiv -D
variant=synth_check -j 4``:

::

    PASS  size         2 of 2 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 32 s
    PASS  rtl          6 of 6 items passed, 589 s
    SIGNOFF PARTIAL lidar_seg (not signed off): 3 passed; ...

``rtl`` proved the synthesized netlist equal to the gated RTL: 164 of 164
outputs, 6,236 register next states, and 6,218 registers' clocks, edges and
resets, the clock gates taken as enables, with ``scan_en`` and ``test_mode``
at 0. ``equiv`` compares that netlist with itself here and proves nothing
more. The gated RTL is held to release 1.1's function by the testbench alone,
since the data words of the lanes now keep old values where they loaded
unused ones before, so the two RTLs differ register by register.

Placement
---------

``make place NUM_CORES=3 LIDAR_UTILIZATION=52.1``, with the utilization set on
the command line so that the floorplan gives the frozen die (2,167.68 x
1,443.96 um, 52.35% at the floorplan). The flow's files were not changed.
Against run r15's placement:

======================================= ================ ================
figure                                  r15              gated RTL
======================================= ================ ================
flops                                   6,095            6,095
clock gates                             48               74
logic cells                             47,457           47,536
logic area                              747,888 um2      750,519 um2
setup, slow, ideal clocks               -0.047 ns        -0.035 ns
setup TNS, slow                         -0.200 ns        -0.157 ns
hold, fast, before the tree's repair    -0.208 ns        -0.204 ns
======================================= ================ ================

The worst setup endpoints moved from ``s11_state`` to ``held_label`` (r15) to
``held_label`` to ``free_map[14]``, the free map's data path through
``alloc_now``, which the change leaves as it was. The setup slack at each
gate's GATE pin, with ideal clocks at slow, is 4.73 ns at the tightest new
gate (``u_ground/u_cg_column``) and 6.24 ns at ``u_uf/u_cg_free_map``. The
tightest of all 74 is the old ``u_obj_out/u_cg_out`` at 3.22 ns. Every new
enable therefore keeps more than 3 ns once its branch delay is taken off,
taking run r05's 1.5 ns as the branch delay.

On a netlist written from ``3_place.odb``:

::

    scan-shift PASS 9 chains of 746 746 746 746 746 746 746 740 115 flops, 6077 scan flops (67 s)
    xcheck PASS control outputs known in 1934 core and 410 ring cycles after reset,
      ret_ready high at core cycle 825, 512 beats and 512 label words (19 s)
    scan_shift_bad PASS the check failed for all 3 planted faults
    xcheck_bad PASS the check failed for all 1 planted faults

The chains and the reset figures are those of r15.

Not run or not covered
----------------------

The clock tree, routing and sign-off were not run on the gated RTL, so the
setup of the new enables with the tree built, the tree below the new gates and
sign-off's power are not yet measured. The placement ran with the utilization
overridden on the command line, a stand-in for a flow that fixes the die. The activity
figures come from the Yosys generic netlist that the script builds, and the cell
and flop counts in the synthesis table are the flow's. Activity was measured
on the workload run alone. The equivalence of the gated RTL with release
1.1's RTL rests on the testbench.
