lidar_seg integration notes
===========================

lidar_seg is hardened flat as one block of 2,167.68 by 1,443.96 um. The
three streams enter and leave on the north edge, the clocks, resets, ring and
test ports on the west edge, and the supplies are the block's TopMetal1
straps. The block uses Metal1 to Metal5 for signals and TopMetal1 for its
grid, and TopMetal2 belongs to the chip. The figures below are of release
1.3 (commit 43d5a27), from its closure run r21, unless another run is
named. r21 was one ``make signoff`` from a clean clone and rebuilt the
layout and views of run r20, which the commit carries. Release 1.3 changes
the flush order, the finds at NEIGHBOR_DIRS 4 and the clock trunks (every
net into a clock gate is a trunk). Release 1.4 (commit c68522c) changes
only logic that exists at NEIGHBOR_DIRS 4, so its layout and views are
release 1.3's, which its closure run r22 built again byte for byte, and
every figure here holds for it. Release 1.2 (commit 5017da8, run r18) is
the release before 1.3; where its figures differ, they are given beside
release 1.3's. Pins, outline and grid are the same in every release.

The port behaviour, transfer rules and collision outcomes are in the lidar_seg
interface document. The reset lengths, ring frame and status word are in the
lidar_seg specification (sections Resets and Configuration ring). This page
adds what the chip needs in order to place, clock, power and time the block.

Pins
----

Positions are pin centres in um from the block's lower left corner. The
north pins are 0.2 by 1.0 um on Metal4 at a 2.88 um pitch, centred at
y = 1,443.46. The west pins are 1.0 by 0.2 um on Metal3 at a 5.04 um pitch,
centred at x = 0.5, apart from ``clk`` and ``ring_clk``, which are 2.0 by
0.8 um on Metal5 so that their trunks start on a trunk layer. Bus bits run
from bit 0 at the first position to the top bit at the last.

================ ===== ========= ===== ===========================================
port             dir   layer     edge  position
================ ===== ========= ===== ===========================================
ret_valid        in    Metal4    north x 267.84
ret_ready        out   Metal4    north x 270.72
ret_data[63:0]   in    Metal4    north x 273.60 to 455.04
lbl_valid        out   Metal4    north x 1,036.32
lbl_ready        in    Metal4    north x 1,039.20
lbl_data[31:0]   out   Metal4    north x 1,042.08 to 1,131.36
obj_valid        out   Metal4    north x 1,620.48
obj_ready        in    Metal4    north x 1,623.36
obj_data[127:0]  out   Metal4    north x 1,626.24 to 1,992.00
clk              in    Metal5    west  y 766.08
rst_n            in    Metal3    west  y 771.12
ring_clk         in    Metal5    west  y 776.16
ring_rst_n       in    Metal3    west  y 781.20
ring_sin         in    Metal3    west  y 786.24
ring_sout        out   Metal3    west  y 791.28
ring_shift       in    Metal3    west  y 796.32
ring_capture     in    Metal3    west  y 801.36
ring_update      in    Metal3    west  y 806.40
test_mode        in    Metal3    west  y 811.44
scan_en          in    Metal3    west  y 816.48
scan_in[8:0]     in    Metal3    west  y 821.52 to 861.84
scan_out[8:0]    out   Metal3    west  y 866.88 to 907.20
VDD              inout TopMetal1 core  28 straps, left edges x 70.46 to 2,111.66
VSS              inout TopMetal1 core  28 straps, left edges x 32.66 to 2,073.86
================ ===== ========= ===== ===========================================

The block ignores ``ret_data[23:16]`` and ``ret_data[63:46]``, so the chip
may tie them off, and it drives ``obj_data[125:106]`` at 0. Every other port
is registered at the pin.

Clocks
------

``clk`` runs at 8.47 ns in functional mode and ``ring_clk`` at 40 ns,
asynchronous to it. In scan shift both run at 40 ns from the tester. Each
clock is buffered inside the block by its own tree from the pin, so the chip
sees one clock pin per clock and an insertion delay behind it.

The port budgets below count from the mean clock arrival at the block's port
registers. The chip tree must therefore reach the ``clk`` pin earlier than
the neighbours' registers by that mean, so that the block's port registers
and the registers of the front end, the label receiver and the perception
processor see the same edge. The same holds for ``ring_clk`` and the other
members of the ring. The table gives the insertion delay at the port
registers from the port-clocks report and sign-off's mean, both of run
r21, the whole tree's range as the timing models carry it (the clock pin's
minimum and maximum clock tree path for a rising edge of 0.0186 ns at the
pin; at 0.4 ns they are 0.13 and 0.16 ns later at slow), and release 1.2's
port-clocks mean (run r18, nominal parasitics at every corner).

======== ======= ================================ ============= ================= ================
clock    corner  port registers, port-clocks      sign-off mean whole tree, model release 1.2 mean
======== ======= ================================ ============= ================= ================
clk      slow    214, 1.838 to 2.200 (mean 1.982) 1.973         1.250 to 2.250    2.021
clk      typical 214, 1.137 to 1.334 (mean 1.215) 1.210         0.798 to 1.360    1.276
clk      fast    214, 0.756 to 0.881 (mean 0.813) 0.806         0.547 to 0.915    0.879
ring_clk slow    53, 0.809 to 0.838 (mean 0.814)  0.818         0.679 to 0.832    0.828
ring_clk typical 53, 0.500 to 0.513 (mean 0.504)  0.506         0.435 to 0.517    0.523
ring_clk fast    53, 0.333 to 0.349 (mean 0.337)  0.339         0.296 to 0.359    0.356
======== ======= ================================ ============= ================= ================

All figures are in ns. The two means of ``clk`` differ by up to 0.009 ns.
The port-clocks report reads the kit's cell library, which the grade script
selects, while sign-off reads the flow platform's copy of an earlier release
of that library, and sign-off's report gives the mean alone. The port-clocks
report reads each corner on its own parasitics, extracted and scaled as
sign-off does (max RC at slow, min RC at fast). The spread at the port registers is inside
the block's own timing, since sign-off times every register at its own
arrival, and only the mean has to be balanced. Skew that the chip tree
leaves between the block pin and a neighbour comes out of that neighbour's
budget.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each passes a
three-stage synchronizer in its own domain for both edges, so both clocks
must run while a reset is low, and ``test_mode`` must be 0, because it
bypasses the synchronizers.

============ ============================ =====================================================
reset        minimum low time             first legal access after release
============ ============================ =====================================================
rst_n        20 ``clk`` cycles (169 ns)   the first cycle with ``ret_ready`` high, once the
                                          tables have been cleared (512 cycles) and the enable
                                          bit has been written
ring_rst_n   4 ``ring_clk`` cycles        ``ring_shift``, ``ring_capture`` or ``ring_update``
             (160 ns)                     at the fourth rising ``ring_clk`` edge
============ ============================ =====================================================

At power-up both resets are held low together for at least the core's
minimum, which also covers the ring's. After that either reset may be pulsed
alone, and the two may be released in either order. In functional mode
``rst_n`` is timed as a path of at most one ``clk`` period from the pin with
no hold check, so the chip may drive it from any clock, and in scan shift it
is a ``clk`` input with the 16 ns budget. ``ring_rst_n`` is timed like the
other ring inputs.

Port budgets
------------

The block assumes the neighbour budgets below, with the minimum delay of
every port at 0 (hold is checked against a neighbour that switches right at
the edge). Inputs are assumed to be driven by sg13g2_buf_4 and the clocks by
sg13g2_buf_8. Outputs are timed into 30 fF, the object stream into 60 fF.

============================ =========== ====================================================
ports                        budget      the neighbour's share
============================ =========== ====================================================
``ret_valid``, ``ret_data``  3.4 ns      the front end's clock to output and wire to the pins
``ret_ready``                3.4 ns      the front end's wire and setup after the pin
``lbl_valid``, ``lbl_data``  3.8 ns      the label receiver's wire and setup
``lbl_ready``                3.8 ns      the label receiver's clock to output and wire
``obj_valid``, ``obj_data``  4.2 ns      the perception processor's wire and setup, 60 fF
``obj_ready``                4.2 ns      the perception processor's clock to output and wire
``ring_*``                   16 ns of 40 the ring neighbours, in both modes
``scan_*``                   40%         3.388 ns of ``clk`` (``scan_en`` and chains 0 to 7)
                                         or 16 ns of ``ring_clk`` (chain 8) in functional
                                         mode, 16 ns in scan shift
other ports in scan shift    16 ns of 40 the tester
============================ =========== ====================================================

For chip timing the Liberty models replace these budgets. They give the
block's side as setup and hold arcs on every input against its clock pin and
as clock to output tables on every output. ``scan_en`` and ``test_mode`` are
held at 0 in the models and carry no arcs.

Scan
----

The block has nine chains. Shift runs in the scan shift mode: ``test_mode``
and ``scan_en`` are 1 for the whole shift and both clocks run at 40 ns.
``test_mode`` bypasses the reset synchronizers, so the tester controls both
resets directly, and ``scan_en`` opens every clock gate, so every gated
register shifts. No chain crosses a clock domain. In functional mode both
pins are 0.

======== ============== =============== ======== ==========
chains   in             out             clock    flops
======== ============== =============== ======== ==========
0 to 6   scan_in[6:0]   scan_out[6:0]   clk      746 each
7        scan_in[7]     scan_out[7]     clk      740
8        scan_in[8]     scan_out[8]     ring_clk 115
======== ============== =============== ======== ==========

The lengths are those of the scan-shift simulation of run r21, which passed
through all nine chains (6,077 scan flops), as in releases 1.1 and 1.2. Only shift is timed. A capture
cycle, with ``scan_en`` at 0 and ``test_mode`` at 1, is in neither of the
two timed modes, and its timing is not covered by the block's sign-off.

Configuration ring
------------------

The ring is a 48-bit shift register on ``ring_clk``. A frame is shifted in
with 48 cycles of ``ring_shift``, bit 47 first, and sent to the core by one
cycle of ``ring_update``. The status word is read by one cycle of
``ring_capture`` and 48 cycles of ``ring_shift``, bit 47 first on
``ring_sout``. The frame holds the target in bits 47:44, the index in 43:40,
the row in 39:32 and the data in 31:0. A frame of target 0 opens no
handshake, so frames meant for other members of the ring pass through.

After reset the block is disabled. It is programmed in this order:

#. Release both resets. The ring takes frames from the fourth ``ring_clk``
   edge after its release.
#. Write the 256 elevation rows (target 5, row k, cosine in bits 15:0 and
   sine in bits 31:16). Elevation writes are refused while the block is
   enabled.
#. Write the timeout (target 2, T in bits 9:0), then the ground settings of
   each head (target 3, index = head, t in bits 15:0 and H in bits 31:16),
   then the beam-angle constants of directions 0 and 1 (target 4, index =
   direction, K1 in bits 15:0 and K2 in bits 31:16).
#. Write the control frame with the enable bit set (target 1, data 1).
#. Read the status word and check that ``busy``, ``dropped`` and ``refused``
   are 0 and ``enabled`` is 1. Ingest starts once ``clearing`` is 0 as well.

A frame takes 49 ``ring_clk`` cycles, and ``busy`` is high for 8 edges
after an update, so frames sent back to back are never dropped. The
elevation table therefore loads in 256 x 49 x 40 ns = 502 us. For example,
the reference workload's ground setting for head 0 (t = 2303, H = 500) is the
frame 0x3000_01F4_08FF, and the enable frame is 0x1000_0000_0001. Every
control frame rewrites the enable bit, so a frame that clears the sticky
bits (data bit 2) must also carry the enable bit to keep the block running.

Power
-----

The supply pins are the block's TopMetal1 straps: 28 for VDD and 28 for VSS,
each 2.2 um wide and running north to south from y = 22.46 to 1,421.50 um
(VSS to 1,421.91 um), at a 75.6 um pitch per net with VDD and VSS 37.8 um
apart. The chip connects them with horizontal TopMetal2 straps that cross
the block and drop TopVia2 onto every strap they cross. The lidar_seg
architecture (section Floorplan) plans one chip strap every 150 um.

The static IR drop of run r21 is 0.050% (0.60 mV) on VDD and 0.062%
(0.75 mV) on VSS, at 1.2 V and typical conditions with the workload's power
(release 1.2, r18: 0.063% and 0.067%). Sign-off fed that
analysis along the whole length of every TopMetal1 pin, so the figure
assumes an ideal supply on each strap and no particular TopMetal2 pitch. By
hand estimate, with chip straps every 150 um the drop along a TopMetal1
strap between two crossings adds about 0.015 mV (0.88 mA per strap, spread
evenly, 0.0095 ohm per um). Since the drops of the two levels add, the chip's
grid must stay within 2.436% on VDD and 2.432% on VSS at the block's pins
for the sum to meet the specification's 2.5% per rail.

Power on the reference workload, release 1.3 (run r21's layout).
The typical column is sign-off's power analysis. The slow and fast columns
are the project's own OpenSTA analysis (``make power-corners``, run r21) on
the same layout, with each corner's Liberty and extracted parasitics and the
toggle counts of a gate-level simulation of the workload. The same analysis
reads 29.05 mW at typical, 0.9% under sign-off's figure. The slow corner
(1.08 V, 125 C) is the figure for the chip's thermal budget. It is lower
than typical because of its lower supply, and the kit has no 1.2 V view at
125 C.

================ ============ ============ ============
part (mW)        slow 125 C   typical      fast -40 C
================ ============ ============ ============
clock network    5.34         6.78         8.01
registers        11.38        13.78        16.82
combinational    4.70         5.71         6.91
SRAMs            2.52         3.04         4.01
total            23.94        29.31        35.76
of which leakage 0.064        0.014        0.032
release 1.2      24.04        29.45        35.92
release 1.1      47.47        58.84        72.69
================ ============ ============ ============

The last two rows are the totals of release 1.2 (run r18) and release 1.1
(run r15; slow and fast from run t17), with the same workload. From release
1.1 to 1.2 the clock network fell from 27.6 to 6.8 mW at typical:
sg13g2_buf_2 leaves and sg13g2_buf_8 branches in place of sg13g2_buf_16
throughout, no dummy loads, and 76 clock gates over 3,970 flops in place of
50 over 2,250.

The fast corner's SRAM figure uses the kit's -55 C view, since it has none at
-40 C. Glitches are not counted at any corner.

Keep-outs and routing over the block
------------------------------------

The abstract obstructs Metal1 to Metal5 over the whole outline, so the chip
routes nothing through the block on those layers and reaches the signal
pins from outside the outline, on Metal4 at the north edge and on Metal3 or
Metal5 at the west edge. It asks for no halo. The 230 north pins at 2.88 um
and the 29 west pins at 5.04 um need free routing at the edge, so the chip
should keep its own cells and blockages clear of the two pin rows.

TopMetal2 is free over the whole block, for the chip's supply straps and
for its own signals. TopMetal1 over the block carries the block's supply
straps and nothing else, and the abstract leaves it open between them. The
chip must not route its own wires on TopMetal1 over the block, since the
block's grid owns that layer.

Antenna areas
-------------

Each signal pin of the abstract states the antenna areas of its net inside
the block, so that the chip's antenna check sees both sides of a net that
crosses the edge. An input pin gives the gate area of the cells it feeds and
an output pin the diffusion area of its driver. ``clk``, ``ring_clk``,
``ret_valid``, ``obj_ready``, ``ret_data[32]``, ``ret_data[34]`` and
``ret_data[42:38]`` have an antenna diode inside and give its diffusion
area as well. Every pin also gives the block's metal and cut area of the net on
each layer, and the ignored ``ret_data`` bits give only the metal of the pin
itself.

OpenROAD's ``check_antennas`` reads the gate and diffusion areas but not the
metal areas, so a chip checked with it should leave room for the block's
share. That share is largest on ``clk``: in release 1.3 its
455 um2 of metal (439 on Metal5, the trunk from the pin to the root
buffers) feed 1.45 um2 of gate, behind one antenna diode of 2.02 um2; in
release 1.2 it was 453 um2 behind two diodes of 4.03 um2 in all.

Views
-----

``make handoff`` builds every view from the final layout into
``build/handoff``, and ``make views`` copies the text views into ``views/``,
where they are committed. The GDS, netlists and SPEF are never committed.
``make handoff-read`` reads the committed abstract in OpenROAD and each
timing model in OpenSTA, prints what was read (pins, layers, obstructions,
antenna areas, arcs) and fails if a view does not load or if an input pin
that the block uses has no gate area. Sign-off holds the committed views to
the ones just built.

The built views lie in ``build/handoff``, and the committed ones in
``views/``.

============ =================================== =====================================
view         file                                contents
============ =================================== =====================================
GDS          ``lidar_seg.gds``                   the final layout, top cell lidar_seg,
                                                 as sign-off reads it
LEF          ``views/lidar_seg.lef``             abstract at the outline, 259 signal
                                                 pins with their antenna areas and 2
                                                 supply pins
Liberty      ``views/lidar_seg_<corner>.lib``,   functional mode at slow, typ and
             ``lidar_seg_<corner>_min.lib``      fast, late and early, 268 arc sets
                                                 each, derates inside
netlist      ``netlist/lidar_seg.v``,            flat Verilog without and with supply
             ``netlist/lidar_seg.pg.v``          pins
SPEF         ``spef/lidar_seg_<corner>.spef``    sign-off's extraction at each corner
SDC          ``sdc/func.sdc``,                   the constraints as committed, and each
             ``sdc/scan_shift.sdc``,             as the timer read it at every corner
             ``sdc/effective/``
grade setup  ``grade/``                          grade.py and the grade.tcl and grade.mk
                                                 that it writes
trunk report ``trunk_report.txt``                measured from the routed database,
                                                 with its verdict line
============ =================================== =====================================

The netlists, the SPEF and the timing models all come from sign-off's flat
export of the layout, so their names agree. When sign-off's last run is
older than the layout, ``make handoff`` runs sign-off's parasitics check on
its own and takes them from there. Sign-off extracts once and scales the
capacitance of each corner in the SPEF header (1.12 at slow, 0.88 at fast).

Each corner has two timing models. ``lidar_seg_<corner>.lib`` is for late
paths and setup, and ``lidar_seg_<corner>_min.lib`` for early paths and hold.
In OpenSTA they are read with ``read_liberty -max`` and ``read_liberty -min``,
and other timers take them the same way. The two differ only in the clock to
output tables. The late model gives the latest register's path with the
corner's late derates, and the early model the earliest with the early
derates. Both have the same setup and hold arcs and clock tree paths. The
derates of the corner's role (5% OCV each way, and the aging derate on late
cells at slow) are inside every arc, so the chip must not derate the
``lidar_seg`` cell again, for example with ``set_timing_derate -cell_delay``
on its instance.

The models come from an OpenROAD session for each corner, with that corner's
libraries, sign-off's parasitics and the functional constraints without any
driving cell: the chip's own tree drives the clock pins, and the chip's own
cells the data inputs. ``write_timing_model`` gives the pins, their
capacitances and the set of arcs. Its values ignore the derates and differ
from the block's flat timing by a few tenths of a ns, so every value is
measured again by OpenSTA on the flat layout and replaced
(``flow/handoff/port_arcs.py``):

* clock to output: the arrival at the pin from the clock pin's edge, and its
  slew, at each load of the table (the parasitics are read again after each
  change of load, since OpenSTA adds a port's load to its net only when it
  reads them). The tables hold the block's own wire, so the output pins have
  no capacitance;
* setup and hold: from a zero input delay on the pin's clock, with no clock
  uncertainty and no port budget, at each of the seven input transitions of
  the kit's own index (0.0186 to 2.5074 ns) on the data pin. Setup is the
  period less the slack, and hold the negated slack. The input pin's
  capacitance is its whole net inside the block, so the chip's driver sees
  the block's wire as a lumped load;
* clock tree paths: the earliest and the latest arrival at a register clock
  pin of that clock.

Every arc is measured at five transitions of the clock pin, 0.0186 ns and
every 0.1 ns up to the clock limit of 0.4 ns, since the chip's edge at the
pin sets the delay of the block's first tree buffer and with it every arc.
The clock to output tables run over the clock pin's transition and the load,
setup and hold over the data and the clock pin's transitions, and the clock
tree paths over the clock pin's transition.

On the release 1.0 layout of run r12 at slow (trial t11, this step run by
hand before the views were rebuilt), the measured values differ from
``write_timing_model``'s by a median of +0.15 ns on setup arcs and +0.19 ns
on hold arcs, +0.12 ns on late and -0.31 ns on early clock to output, and up
to +0.19 ns on the clock tree paths. The release 1.0 models, which used those
values as they came and one table for both kinds of path, were optimistic
for the chip on setup and on hold.

``make handoff-pair`` checks the models against the flat layout at each
corner. It times every port under one set of constraints (a zero delay on
the pin's clock, an ``sg13g2_buf_4`` on each data input, 0.05 pF on each
output and 0.25 ns on the clock pins, both between points of the tables),
once flat on the layout in OpenROAD and once through the late and early
models in a chip netlist that wires the ports through, in OpenSTA, one
corner a session on each side. Each pin's setup and hold slack must agree
within 0.020 ns; ``make handoff-pair-bad`` moves ``lbl_valid``'s clock to
output 0.05 ns later and must fail there alone.

On the layout of run r13 (trial t15), with the clock pins at zero transition,
models with scalar setup and hold arcs measured from the constraints'
``sg13g2_buf_4`` missed by up to 0.074 ns on the inputs at slow, since the
chip's timer counts its driver once more. With tables over the data pin's
transition the largest gap was 0.013 ns of hold at slow (0.009 at typical,
0.007 at fast), on ``ret_data[36]`` and its neighbours, whose wires inside
the block are the longest of the inputs, and the outputs agreed within
0.0025 ns. With the clock pins at 0.25 ns and the kit's coarser clock points
(0.0186, 0.0966, 0.174, 0.3294, 0.6408 ns), slacks moved a median 0.005 ns
between the models and the flat timing, hence the finer clock points.

Known limits of the models:

* the tables start from an ideal ramp at the pin, while the chip's timer
  drives the block's wire from a cell; OpenSTA gives the two different wire
  delays, up to the 0.013 ns of hold above, where the models are optimistic;
* above 0.4 ns at the clock pins the tables extrapolate;
* the scan shift mode is not modelled.

The models are built over the kit's libraries, as the grade script selects
them, while sign-off times the block over the flow platform's copy of an
earlier release of the cell library. On the r08 layout at slow, the worst
internal setup path reads -0.092 ns over the kit's release and +0.044 ns
over the platform's, as at sign-off; on r21's, -0.046 ns over the kit's
release (the hand-off's own timing) and +0.154 ns at sign-off. That path
is inside the block and is in no model.

In run r21 ``make handoff`` took 17 min on 12 threads (r18: 22
min), most of it in the models' measurements, and ``make handoff-read`` a
second.

Open items
----------

Release 1.3 passed sign-off and every own check of the requirements'
hand-off criteria in one ``make signoff`` (run r21), as releases 1.1 (run
r15) and 1.2 (run r18) did. What remains is listed here with what it means
for the chip.

================== ================================== =========================================
item               figure                             meaning for the chip
================== ================================== =========================================
model hold gap     up to 0.0124 ns optimistic hold    leave that margin on the chip side of
                   on ``obj_ready`` and               those inputs
                   ``ret_data[42:32]`` at slow
                   (handoff-pair, r21; r18: 0.0128)
clock pin edge     the tables stop at 0.4 ns          keep the chip's edge at the clock pins
                                                      within 0.4 ns
================== ================================== =========================================

Not run on any release's layout: the kit deck's extra DRC rule sets (the
main rule set passes), LVS inside the SRAMs (they are black boxes),
equivalence in scan mode (it compares with ``scan_en`` and ``test_mode`` at 0) and a timed
capture mode.
