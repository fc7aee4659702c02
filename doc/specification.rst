lidar_seg specification
=======================

lidar_seg segments the range images of four 256-channel rotating lidar heads
into objects. Every return is classified as ground or not, the non-ground
returns are joined into connected components by a streaming union-find, and
each component leaves as a 128-bit descriptor once it has had no return for a
programmed number of columns. A 32-bit label word goes out for every accepted
return, so a receiver can tag each point with its object.

The block runs at 118 MHz (8.47 ns) on IHP SG13G2, takes one return per cycle,
holds eight kit SRAMs and is hardened flat as one level. With NEIGHBOR_DIRS 2 it
synthesizes to 47,525 logic cells and 4,037 buffers (run r04). The plan's
estimate of 32,000 cells is corrected to that figure: NEIGHBOR_DIRS 2 is its
smallest setting, and every larger one adds cells. This document is the
reference for the RTL, the reference model (``model/``) and the testbench.
The port-level contract, with the outcome of every collision, is in the
lidar_seg interface document.

Streams and data formats
------------------------

All three streams use valid/ready. A beat moves on a rising ``clk`` edge
where valid and ready are both high. Valid never depends on ready in the same
cycle, and data is held while valid is high and ready is low.

Return beat
~~~~~~~~~~~

The return stream is dense. Every head sends every row of every column,
rows in increasing order (row 0 is the lowest beam) and columns in increasing
order modulo 2048. Heads may interleave at any beat. A cell with no echo
arrives with its return flag clear.

======== ============== ======================================
bits     field          notes
======== ============== ======================================
15:0     range          4 mm per LSB, unsigned
23:16    intensity      carried, not used
31:24    row            0 to 255
42:32    column         0 to 2047
44:43    head           0 to 3
45       return flag    1 when an echo is present
63:46    reserved       ignored
======== ============== ======================================

Label word
~~~~~~~~~~

One label word leaves for every accepted beat, in the order the beats were
accepted.

======== ========== =========================================================
bits     field      notes
======== ========== =========================================================
8:0      label      the component's root label; 0 unless class is object
19:9     column     of the return
27:20    row        of the return
29:28    head       of the return
31:30    class      0 no return, 1 ground, 2 object, 3 object without a label
======== ========== =========================================================

Class 3 is sent when a non-ground return needs a new label and all 512 are
in use. Such a return joins nothing and counts in no descriptor.

Object records
~~~~~~~~~~~~~~

The object stream carries two kinds of 128-bit record, told apart by bits
127:126. Unused bits are zero.

Descriptor (kind 1):

========== ============== ====================================================
bits       field          notes
========== ============== ====================================================
8:0        label          root label of the component
10:9       head
18:11      count          returns folded in, saturating at 255
29:19      first column   oldest column of the component
40:30      last column    newest column of the component
48:41      row min
56:49      row max
72:57      range min      4 mm per LSB
88:73      range max
96:89      height min     signed, 64 mm per LSB, saturating
104:97     height max     signed, 64 mm per LSB, saturating
105        flush          1 when sent by a flush, 0 when sent by timeout
127:126    kind           1
========== ============== ====================================================

A component that covers every column of a revolution has first column equal
to last column plus one, modulo 2048.

Merge record (kind 2):

========== ============== ====================================================
bits       field          notes
========== ============== ====================================================
8:0        child          label that stopped being a root
17:9       root           label it was joined to
19:18      head
30:20      column         column of the return that caused the merge
127:126    kind           2
========== ============== ====================================================

A receiver maps to the root every label word of the child on that head,
from the child's allocation until that head's words leave the merge column
or a flush descriptor arrives. A flush ends the use of every label.

Function
--------

Ingest and elevation
~~~~~~~~~~~~~~~~~~~~

The elevation table holds one 32-bit entry per row, shared by the four heads:
cosine in bits 15:0 (unsigned, 16 fraction bits) and sine in bits 31:16
(signed, 15 fraction bits). For a return of range ``r`` on row ``k``::

    d = (r * cos[k]) >> 16          ground distance, 16 bits unsigned, 4 mm
    z = (r * sin[k]) >>> 15         height from the sensor, 17 bits signed, 4 mm

``>>>`` is an arithmetic shift, so ``z`` rounds towards minus infinity. The
height kept in the accumulators is ``z >>> 4`` clamped to -128..127 (64 mm
per LSB).

Ground removal
~~~~~~~~~~~~~~

Each head has a ground slope ``t`` (unsigned, 14 fraction bits) and a mount
height ``H`` (unsigned, 4 mm). For a return::

    td = (t * d) >> 14
    u  = z - td
    v  = z + td

Each head keeps the ``u`` and ``v`` of its last ground point. A column of a
head starts from the point ``d = 0, z = -H``, so both start at ``-H``. A
return with its flag set is ground when ``u <= u_g`` and ``v >= v_g``, which
is the slope test ``|z - z_g| <= t * (d - d_g)`` written without a divide. A
ground return then becomes the head's last ground point. Returns without an
echo are class 0 and leave the ground state alone.

A column start is a beat whose column differs from the column of the same
head's previous beat, or the head's first beat after a core reset. ``t`` and
``H`` are copied per head at each column start from the core settings, so a
change never splits a column.

Neighbour test
~~~~~~~~~~~~~~

Every object return (flag set, not ground) is tested against up to
NEIGHBOR_DIRS neighbours of the same head:

===== ======================= =========================================
dir   neighbour               present for
===== ======================= =========================================
0     left, (c-1, r)          every NEIGHBOR_DIRS
1     upper, (c, r-1)         every NEIGHBOR_DIRS
2     diagonal, (c-1, r-1)    NEIGHBOR_DIRS of 3 or 4
3     diagonal, (c-1, r+1)    NEIGHBOR_DIRS of 4
===== ======================= =========================================

With ``a`` and ``b`` the larger and the smaller of the two ranges, the pair is
connected when ``b * K1 > a * K2``. K1 and K2 are 16-bit unsigned numbers
with 15 fraction bits, programmed per direction (K1 = sin(alpha) +
tan(theta) cos(alpha), K2 = tan(theta)). A connected neighbour also has to be
an object return that received a label.

The previous-column neighbours (directions 0, 2 and 3) come from the
previous-column table and count only when all of these hold:

* The head's current column is the successor, modulo 2048, of the head's
  previous column. A head that restarts or skips columns ignores every
  previous-column neighbour for that whole column.
* The entry's column tag equals the low 6 bits of ``c - 1``, so an entry
  that was not rewritten in the previous column (a skipped row) is ignored.
* The head has a column history. A flush clears the table and every head's
  history, and the head's first beat after the flush starts a new one, so
  the column after a flush in mid-column joins only the rows that arrived
  after the flush.

The upper neighbour counts only when the head's previous beat was
``(c, r-1)``.

Union-find
~~~~~~~~~~

Labels are 9 bits from one pool of 512 shared by all heads. Two flop bitmaps
hold the free labels and the roots. The parent table is kept twice, in
``u_parent0`` and ``u_parent1``. Copy 0 serves the left neighbour's find.
Where NEIGHBOR_DIRS is above 2, a previous-column label that the head's
previous beat was connected to is not read, because that beat joined it and
the label that beat received is still its root, as for the upper neighbour.
At NEIGHBOR_DIRS 4 each beat also leaves, in two entries of its head, what
it learnt of its left and high-diagonal labels: a root, which then follows
every merge, or the next label to read. These two labels are the next
beat's low diagonal and left, so that beat reads neither. A beat that does
not need its left or high-diagonal label for itself reads it for the next
beat in a copy that it leaves free, high diagonal first, and waits for a
busy port as for a read of its own. The remaining labels are read once, in
copy 0 and then copy 1 in direction order, and candidates that hold the
same label share that read. When a head sends its rows in order, a beat
therefore reads its high diagonal only, and every previous-column label
that needs one read is read at stage 7. At NEIGHBOR_DIRS 3 the two copies
serve the left and low diagonal without entries. An entry is dropped on a
flush and when the label that it holds is freed, and a dropped or corrupted
candidate leaves none. A multi-step
find also settles every other candidate that waits on a label of its chain.
Whenever copy 1 has no label to read it reads ahead the parent of the parent
that copy 0 has just returned, so that a two-step find stalls three cycles
instead of five. A read-ahead entry is dropped as soon as a parent write touches it. A non-root
label's parent is always a lower label, because on every merge the lower root
stays root.

For each object return:

#. Each connected neighbour's label is resolved to its root (a find).
#. With no connected neighbour the return takes the lowest free label as a
   new root. With no free label it is sent as class 3 and the sticky
   ``exhausted`` status bit is set.
#. With one or more, the lowest root among them, ``R``, is the return's label.
   Each other distinct root ``X`` is merged into ``R``: the parent of ``X`` is
   written in both copies, its root bit is cleared, a merge record
   ``(X, R, head, column)`` is queued, ``X``'s accumulators are folded into
   ``R``'s, and ``X``'s are rewritten as a merged child (count 0, last column
   set to the merge column). Merges are done one per cycle, highest child
   first.
#. A candidate whose root is a free label is dropped. This only happens with
   malformed input.

A find ends after the first read when the label, or the parent read for it,
is a root by the root bitmap, after forwarding merges that the table does not
show yet. A find that needs more reads stalls the back end one cycle per read
and then writes the root into the label's parent entry in both copies (path
compression). There is no depth limit, because parents strictly decrease. A
non-root label whose parent is not lower than itself can only come from a
corrupted table: the find then stops, takes that label as the root and sets
the sticky ``find_error`` status bit.

Accumulators
~~~~~~~~~~~~

Each label owns three 32-bit words, one per accumulator macro:

====== ====================================================================
macro  fields
====== ====================================================================
acc0   range min 15:0, range max 31:16
acc1   height min 7:0, height max 15:8 (signed), row min 23:16, row max 31:24
acc2   first column 10:0, last column 21:11, head 23:22, count 31:24
====== ====================================================================

A new label's words hold the return alone with count 1. Folding a return or
a merged child into a root takes minima and maxima and adds the counts,
saturating at 255. Columns fold by their distance back from the return's
column ``c``, modulo 2048: the first column is the one furthest back and the
last column the nearest. Before folding, a word whose first column equals
``c`` while its last column does not is given first column ``c + 1``
(modulo 2048), so a component that has wrapped a whole revolution keeps a
full-circle extent instead of collapsing to a few columns.

Emitter and timeout
~~~~~~~~~~~~~~~~~~~

For each head the block keeps ``cur[h]``, the column of the latest beat of
that head, of any class, to enter stage 11; a merged child's operation
carries its beat's column. A label is timed out when
``(cur[h] - last) mod 2048 > T``, with ``h`` and ``last`` from its acc2 word
and ``T`` programmable from 2 to 1023. Because a return can only join labels
seen in its own or the previous column, a timed-out label never gets another
return.

The emitter walks the allocated labels in increasing order, wrapping, and
skips free ones by the bitmap. Each visit reads the label's three words
through the accumulator pipeline in a cycle when no return needs the read
ports: a ground or empty beat, an object without a label, or a join whose
root is already being written by one of the three operations ahead of it
(the lanes forward that write). A visit that has waited 16 cycles for such
a cycle takes one by stalling the back end for a cycle. The emitter acts on a visited label only when the object
queue and the object output register are empty:

* A timed-out root sends its descriptor (flush bit 0). The label is freed
  when the descriptor has been accepted on the object port.
* A timed-out merged child is freed silently. Its merge record has already
  been accepted, since the queue is empty.
* Anything else is left alone.

Freeing sets the label's free and root bits. The parent entry is not
rewritten, because a find never reads the parent of a label whose root bit is
set.

Flush
~~~~~

A flush is requested from the ring. Ingest stops (``ret_ready`` low), the
pipeline drains, the label words of every beat accepted before the flush are
taken at the label port, the emitter sends a descriptor with the flush bit for every
root and frees every label, then the previous-column table is cleared (512
cycles) together with every head's window, upper-neighbour state and column
history. The ground state is kept. Ingest then resumes. Because the table is
cleared, no return after a flush can join a label from before it, however
many flushes follow each other.

Pipeline
--------

One beat enters per cycle. The stages below are those of a beat that meets
no stall. Stage 0 is the cycle after the beat was accepted.

====== ============================ ==============================================
stage  unit                         work
====== ============================ ==============================================
0      ret_ingest, prev_lane        input skid at the pins; elevation read by row
                                    and previous-column read of ``{head[0], row}``,
                                    both addressed from the skid output
1      ret_ingest, prev_lane,       read data captured at the macro pins; the
       neighbor_test                head's window and history picked, with the
                                    stage-2 beat forwarded; continuity, row and
                                    tag checks for the left, upper and low
                                    diagonal neighbours
2      ret_ingest, neighbor_test,   ``r*cos`` and ``r*sin`` as carry-save rows;
       ground_filter                window update; high-diagonal check; range
                                    pair ordered; column start and ``t``
3      ground_filter, neighbor_test ``t*d`` from the carry-save ``d``; ``b*K1``
                                    and ``a*K2`` as carry-save rows
4      ground_filter, neighbor_test carries folded in; ``u`` and ``v`` as two
                                    rows; ``z``; lower half of the beam compare
5      ground_filter, neighbor_test ``u``, ``v`` and the 64 mm height; the
                                    head's last ground point picked, with the
                                    stage-6 beat forwarded; sign of
                                    ``b*K1 - a*K2``
6      ground_filter, neighbor_test ground decision (one-cycle loop per head);
                                    connect flags masked; output register to
                                    the back end
7      union_find                   input skid; parent read of the left label in
                                    copy 0 (a diagonal in copy 1)
8      union_find                   parent data captured at the macro pins; label
                                    lookups in the bitmaps and the merge list
9      union_find                   parent lookups from the pin registers; every
                                    candidate resolved to a root, or to the next
                                    label to read
10     union_find, label_out        decision from registers: new label, join or
                                    merge; label word into the port register;
                                    accumulator operation, merge record and
                                    previous-column write registered
11     acc_lane, prev_lane          accumulator read; previous-column write
                                    registered at the macro pins
12     acc_lane                     accumulator data captured at the macro pins;
                                    forwarding source chosen
13     acc_lane                     fold
14     acc_lane                     write back
====== ============================ ==============================================

A label word is presented 12 cycles after its beat was accepted when no
merge or multi-step find is pending and ``lbl_ready`` is high, and 13 cycles
when the emitter takes a read slot by force in that window. The bound is 14.

Previous-column read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~

The previous-column table is addressed by ``{head[0], row}`` in
``u_prev0`` (head 0 and 1) or ``u_prev1`` (head 2 and 3). The entry of row
``r`` is kept at address ``{head[0], (r - 1) mod 256}``, so a beat ``(c, r)``
reads the entry of row ``r + 1`` at its own address with no adder in front of
the macro, and the beat ``(c, 255)`` reads row 0, which is the left entry of
the next column's row 0. Every head has a window of the two entries read
before, each tagged with its row, so the beat ``(c, r)`` finds its left entry
(row ``r``) and the diagonal ``(c-1, r-1)`` in the window and ``(c-1, r+1)``
in its own read. The window is searched newest first, so a repeated row still
finds its left neighbour. A window entry whose row does not match is
ignored. A read that meets a write of the same entry in the same cycle is
ignored too.

Each beat writes its own entry at stage 12, ground and empty beats included:

====== ===================================
bits   field
====== ===================================
15:0   range
24:16  label
25     labelled (object with a label)
31:26  column tag, low 6 bits of the column
====== ===================================

Merge forwarding
~~~~~~~~~~~~~~~~

A parent read at stage 7 can miss merges decided while the beat is between
stages 7 and 10, because their parent writes land later. The union-find
keeps a list of the last eight merges and keeps the list's roots current: a
new merge of ``X`` into ``R`` rewrites every listed root ``X`` to ``R``. Each
beat carries an 8-bit mask of the list entries made after its parent read
was sampled, shifted with the list, and uses only those. A label ``Y`` with
parent data ``P`` resolves as follows: a listed ``Y`` gives its root, a root
``Y`` gives ``Y``, a listed ``P`` gives its root, a root ``P`` gives ``P``,
and anything else needs another read.

The upper neighbour needs no find. Labels belong to one head and only that
head's next beat can merge its previous beat's label, so the label the head's
previous beat received is still a root. It is taken from a per-head register,
or from the decision's own output when the head's previous beat leaves stage
10 in the cycle this beat enters it.

The lowest free label is kept exactly in a register. An allocation searches
only the bitmap above the label it takes, and a freed label replaces the
register when it is lower.

Stalls
~~~~~~

The back end (stages 7 to 14) stalls for each merge (one extra decision
cycle and one blocked stage-7 read for the parent write, two cycles at
most), for a multi-step find (three cycles for the first extra read, two for
each further one, one for the compression write), for an emitter slot taken
by force (one cycle), when the object queue is full and a merge record is
due, and when the label queue is nearly full. A stall is registered before
it reaches the front end, a skid entry at each unit boundary takes the beat
that was already on its way, and ``ret_ready`` falls one cycle later. No
stall signal crosses a unit combinationally. Two merges in a row therefore
stop the back end for four cycles at most without losing or repeating a
beat.

Memories
--------

========== ================================ ============================== =========================
instance   macro                            use                            ports
========== ================================ ============================== =========================
u_elev     RM_IHPSG13_1P_256x32_c2_bm_bist  elevation sine and cosine      single, written from the ring
u_prev0/1  RM_IHPSG13_2P_512x32_c2_bm_bist  previous-column entries        A reads, B writes
u_parent0  RM_IHPSG13_1P_512x16_c2_bm_bist  parent table, copy 0           single
u_parent1  RM_IHPSG13_1P_512x16_c2_bm_bist  parent table, copy 1           single
u_acc0/1/2 RM_IHPSG13_2P_512x32_c2_bm_bist  accumulator words              A reads, B writes
========== ================================ ============================== =========================

Every macro sits behind a wrapper that ties the BIST inputs off and
``A_DLY`` and ``B_DLY`` to 1. At the slow corner the 512x32 macro's clock to
output is 6.6 ns, about 7.2 ns with derates, so every read output goes
straight into a register at the macro's pins. The parent entry holds the
parent label in bits 8:0, with bits 15:9 zero.

After a core reset the block clears both parent copies (every label its own
parent) and both previous-column macros in parallel, 512 cycles, with
``ret_ready`` low and the ``clearing`` status bit set. The elevation table is
not cleared.

Clocks, resets and modes
------------------------

========== ========== ========= =====================
clock      port       period    source
========== ========== ========= =====================
clk        clk        8.47 ns   chip tree
ring_clk   ring_clk   40 ns     asynchronous to clk
========== ========== ========= =====================

=========== ======== ========= ==============================
mode        clk      ring_clk  case analysis
=========== ======== ========= ==============================
func        8.47 ns  40 ns     scan_en 0, test_mode 0
scan_shift  40 ns    40 ns     scan_en 1, test_mode 1
=========== ======== ========= ==============================

Resets
~~~~~~

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each passes a
three-stage synchronizer in its own domain for both edges, so every register
of a domain enters and leaves reset on the same edge. In ``test_mode`` the
synchronizers are bypassed. A reset acts at the third rising edge of its
clock after the pin falls (the fourth when the pin falls close to an edge).
A transfer can still complete at that edge, and none after it.

============ ============================ =====================================================
reset        minimum low time             first legal access after release
============ ============================ =====================================================
rst_n        20 ``clk`` cycles (169 ns)   the first cycle with ``ret_ready`` high; the clear
                                          of the tables takes 512 cycles after the internal
                                          release, and ingest also needs the enable bit
ring_rst_n   4 ``ring_clk`` cycles        ``ring_shift``, ``ring_capture`` or ``ring_update``
                                          at the fourth rising ``ring_clk`` edge after release
============ ============================ =====================================================

The core's minimum covers a ring reset that falls with it: the ring's
synchronizer takes up to four ``ring_clk`` cycles (160 ns) to clear the
ring's update request, and a core that left reset sooner would sample a
request that the ring had not yet cleared, at power-up a random one, and
apply the ring update registers, which no reset clears. At power-up both
resets are low together. (The first pass specified 4 ``clk`` cycles; the
four-state reset check of run r06 showed the random update.)

A core reset alone clears the pipeline, the bitmaps, the queues, the core
settings (back to the defaults below), the sticky bits find_error, exhausted
and refused, and any update that the core has acknowledged but not applied. An update whose request is still open when the
core leaves reset is applied after it. The ring is not disturbed.

A ring reset alone clears the shift register, the handshake state and the
``dropped`` bit. The ring update registers are not cleared. A handshake cut by
the ring reset is either applied exactly once or lost, never applied in part.
The core is not disturbed. With both resets low together each side behaves as
above.

No port accepts a transfer while the logic behind it is in reset:
``ret_ready``, ``lbl_valid`` and ``obj_valid`` are low during a core reset,
and ``ring_sout`` is low during a ring reset.

Clock gating
~~~~~~~~~~~~

Registers that keep their value for most ``clk`` cycles are clocked through a
clock gate instead of being held by an enable mux. Each gate is a
``lidar_cg``, the kit's latch-based sg13g2_slgcp_1, which passes an edge only
when its enable was high in the low phase before it. The gate drives its
registers through a branch of the tree of its own, so its enable is sampled
earlier than the registers' data by the delay of that branch. In the tree of
run r05 a gate's clock pin was reached 1.26 ns after the root and the
registers up to 2.74 ns, so an enable path lost up to 1.5 ns at the slow
corner. We therefore take every enable
from registers or from a few levels of logic on them. Where the exact load
condition is settled late, the gate takes a wider one, since loading a register
with its own value changes nothing.

The table lists the gated registers by unit with the fraction of cycles in
which their gates open during the reference workload's traffic (run t19). A
unit with several gates shows the range.

.. list-table::
   :header-rows: 1

   * - unit
     - gated registers
     - gates
     - gate open
   * - union_find
     - free bitmap (512 flops), opened by an object beat at stage 11 that may take a label, a freed label or a clear, and root bitmap (512), opened by a merge record, a freed label or a clear, besides the merge list, merge record, input skid, lowest free label and clear counter
     - 7
     - 0 to 0.6%
   * - acc_lane (three)
     - data words of stages 13 to 15, each opened by the valid bit beside it, the pin word, opened by the read, and the held word
     - 7 each
     - 0.1 to 39%
   * - emitter
     - visited label's words, per-head current column (opened by an operation with a new column) and labels in use
     - 3
     - 0.4 to 15%
   * - ground_filter
     - per-head copies of ``t`` and ``-H``, per-head last ground points, per-head columns (on a column start)
     - 9
     - 0.1 to 9%
   * - neighbor_test
     - per-head windows and history, stage-1 hold, skid
     - 6
     - 0.1 to 25%
   * - ret_ingest
     - input skid, elevation pin and hold registers
     - 4
     - 0.1 to 99.8%
   * - prev_lane
     - pin registers, clear counter
     - 3
     - 0 to 50%
   * - label_out
     - queue entries
     - 4
     - 0
   * - obj_out
     - queue entries, object register
     - 5
     - 0.1 to 0.3%
   * - cfg_sync
     - holding register, ground and beam banks, timeout, status snapshot
     - 9
     - 0 to 5%
   * - cfg_ring
     - frame, update and status registers (``ring_clk``)
     - 3
     - 0 to 25%

In all, 74 gates clock 3,970 of the 6,029 registers of the generic netlist
(release 1.1: 48 gates, 2,250 registers). The flow's synthesis keeps two more,
on the beam banks of directions 2 and 3, which NEIGHBOR_DIRS 2 leaves unread.
The pipeline stages stay on the free clock, because they load in every cycle
that the pipeline advances, 99.8% of the workload's traffic.

Configuration ring
------------------

The ring is a 48-bit shift register in the ``ring_clk`` domain, shifted MSB
first. On a rising ``ring_clk`` edge, with one control high:

============== ================================================================
control        action
============== ================================================================
ring_shift     shift ``ring_sin`` in at bit 0; ``ring_sout`` is bit 47
ring_capture   load the status word
ring_update    copy the shift register into the update registers and open a
               handshake to the core, unless one is open: then set ``dropped``
============== ================================================================

With several controls high, ``ring_update`` wins over ``ring_capture``,
which wins over ``ring_shift``.

Update frame
~~~~~~~~~~~~

======== ========== =========================================================
bits     field
======== ========== =========================================================
47:44    target     what the frame writes (table below)
43:40    index      head or direction
39:32    row        elevation row
31:0     data
======== ========== =========================================================

.. list-table::
   :header-rows: 1

   * - target
     - name
     - data
     - default
   * - 0
     - none
     - no transfer is made
     -
   * - 1
     - control
     - bit 0 enable, bit 1 flush request, bit 2 clear sticky bits
     - enable 0
   * - 2
     - timeout
     - bits 9:0 ``T``; values below 2 are taken as 2
     - T = 8
   * - 3
     - ground
     - head = index[1:0]; bits 15:0 ``t``, bits 31:16 ``H``
     - 0, 0
   * - 4
     - beam angle
     - direction = index[1:0]; bits 15:0 K1, bits 31:16 K2
     - 0, 0
   * - 5
     - elevation
     - row; bits 15:0 cosine, bits 31:16 sine; refused while enabled
     - not reset
   * - 6 to 15
     - reserved
     - ignored after the handshake
     -

Status word
~~~~~~~~~~~

====== ============ =========================================================
bits   field        meaning
====== ============ =========================================================
0      busy         a ring-to-core handshake is open
1      dropped      sticky: an update arrived while busy
2      enabled      the core enable bit
3      flushing     a flush is in progress
4      find_error   sticky: a find met a parent that was not lower
5      exhausted    sticky: a return found no free label
6      refused      sticky: an elevation write arrived while enabled
7      clearing     the tables are being cleared after a core reset or flush
17:8   live         labels in use, 0 to 512
47:18  zero
====== ============ =========================================================

``busy`` and ``dropped`` are the ring's own. The other bits come from the core
through a free-running snapshot handshake, so they are a few ``ring_clk``
cycles old. A control frame with bit 2 set clears ``find_error``,
``exhausted``, ``refused`` and ``dropped``.

Crossing and update rules
~~~~~~~~~~~~~~~~~~~~~~~~~

An update crosses by a four-phase request and acknowledge over three-stage
synchronizers. The core copies the update registers into its own holding
register in the cycle after it sees the request, then raises the
acknowledge. The ring does not change the update registers until the
handshake has closed. While the core still holds an update it has not
applied, it does not acknowledge the next.

The core applies a held update only between returns: it stops ingest, waits
until the pipeline is empty and then applies it, so a return sees the old or
the new settings and never a mix. Ground settings then reach each head at its
next column start. An elevation write is applied to ``u_elev`` only while
the enable bit is 0; otherwise it is dropped and ``refused`` is set. A flush
request starts a flush as described above.

Ring timing
~~~~~~~~~~~

The figures below were measured in simulation with drifting clock phase
(the copy and the ingest stop by ``make ring-timing``, over 200 updates). An
update edge is the rising ``ring_clk`` edge that samples ``ring_update``, and
a time is that of the ``clk`` edge at which the event shows.

================================================ ==========================================
event                                            time
================================================ ==========================================
core copies the update and acknowledges          25.4 to 33.8 ns after the update edge
ingest stops (``ret_ready`` low)                 42.4 to 50.8 ns after the update edge
``busy`` high                                    from the update edge to the 8th edge after
                                                 it; an update 9 or more edges later is taken
settings applied with the pipeline empty         from 67.8 ns after the update edge
settings applied under traffic                   at the 4th cycle in a row with the front
                                                 and back end idle after ingest stopped
status snapshot age at capture                   166 to 295 ns
core status bits after a ring reset              0 at every capture up to and including the
                                                 11th edge after the port release
================================================ ==========================================

A target 0 frame opens no handshake and never sets ``dropped``, so frames
meant for other ring members pass. Every control frame rewrites the enable
bit, so a frame that clears the sticky bits must carry enable 1 to keep the
block running. Reserved targets are acknowledged and discarded without
stopping ingest.

Timing
------

Setup is closed at slow_1p08V_125C with 5% OCV early and late on cells and
nets, a further 4% late on cell delays for aging, and 0.25 ns setup
uncertainty. Hold is closed at every corner, fresh, with 0.05 ns. Transition
is limited to 1.0 ns on data nets and 0.4 ns on clock nets.

======== ==================== ==================================================
ports    budget               notes
======== ==================== ==================================================
ret_*    3.4 ns of 8.47       input delay, ``ret_ready`` as output delay
lbl_*    3.8 ns of 8.47       output delay, ``lbl_ready`` as input delay
obj_*    4.2 ns of 8.47       output delay, ``obj_ready`` as input delay; 60 fF
ring_*   16 ns of 40          every mode
scan_*   40% of the period    every mode
======== ==================== ==================================================

Budgets count from the mean clock arrival at the registers. Every port is
registered at the pin. Inputs are driven by sg13g2_buf_4 (clocks by
sg13g2_buf_8) and outputs drive 30 fF.

The SRAM read is the tightest path: 6.6 ns clock to output plus derates
leaves about 0.5 ns for the wire and the setup of the capture register. The
SRAM clock pins may be clocked up to 0.5 ns ahead of their capture registers,
since the address and data side has several nanoseconds to spare.

The flow uses 0.4 ns of that. After the tree, the delay buffers that the
tree builder put ahead of each SRAM clock pin are removed, one at a time from
the pin up, until the pin's arrival is at least 0.4 ns earlier than the mean
register arrival of its clock at the slow corner. The search passes through
a leaf buffer that drives SRAM clock pins only, since the builder may balance
above it. An SRAM clock pin must stay on a leaf net, because the trunk pass
routes from Metal4 up and cannot reach a pin under the SRAM's obstruction. So
a buffer is not removed where that would leave SRAM pins on a net that feeds
other buffers. The pin's own buffer then takes its input from one level
further up instead, and where that buffer also drives a gate or registers, a
copy of it does, for the SRAM pin alone. Each such step passes a whole
buffer, so a pin can end up to about 0.65 ns ahead (u_prev0 in run t22).
Hold on the SRAM inputs is then repaired at every corner.

Floorplan
---------

The RTL is frozen at commit 4a40dba. Its synthesis (run r04) gives 661,403
um2 of standard cells, counted without the synthesis buffers, and 893,358 um2
of macros. At 52% utilization and 1.5:1 this gives a core of 2,127.36 by
1,398.60 um (52.26% once snapped to whole sites and rows) and, with 20 um
margins, a die of 2,167.68 by 1,443.96 um. That die is the area target from
the freeze on. A later RTL change needs a reason from a report, a review or
a failing test. The first full-size synthesis (run r01) had 603,117 um2 of
cells, and the plan's estimate of 2,050 by 1,370 um assumed 560,000 um2.

The macros stand in two stacks against the west and east edges, with the
parent pair on the south edge between them. The kit's macros have their
signal pins on the bottom edge, so an MX macro faces up and an R0 macro
faces down.

=========== ====== ======================================================================
macro       orient place
=========== ====== ======================================================================
u_prev0     MX     south-west corner, pins up into the west lane channel
u_prev1     R0     above the 140 um west lane channel, pins down into it
u_elev      MX     5.04 um above u_prev1, pins up toward the ingest logic
u_acc0      MX     south-east corner, pins up into the east lane channel
u_acc1      R0     above the 180 um east lane channel, pins down into it
u_acc2      MX     5.04 um above u_acc1, pins up toward the north band
u_parent0/1 MX     side by side on the south edge between the stacks, 81 um apart,
                   with the union-find logic directly above
=========== ====== ======================================================================

The top macro of each stack stands 5.04 um clear of the one below it. Abutted,
as first placed, their edge shapes broke Metal2, Metal4 and NWell spacing
along both lines and shorted VDD to VSS on Metal4 (run r06). The gap holds no
rows.

Each lane channel is an exclusive fence for its lane: ``u_prev_lane`` in the
west channel and ``u_acc_lane0`` and ``u_acc_lane1`` in the east channel,
with the repair buffers that land on their nets. The fences hold through
placement, the tree and its repairs; they are checked and dissolved before
global routing, whose antenna diodes sit beside the gates they guard. The rows between the south
macros are removed, so no cell is placed in the narrow gaps. Every other cell
is placed in the north band and the centre. Only MX and R0 are used, so the
macros' Metal4 supply pins stay upright under the Metal5 straps.

The streams' pins sit on the north edge on Metal4 at a 2.88 um pitch, west to
east ``ret_*``, ``lbl_*`` and ``obj_*``, each group centred over the logic
it serves. ``clk``, ``rst_n``, the ring and the test ports sit on the west
edge above the west stack at a 5.04 um pitch, with ``clk`` and ``ring_clk``
on Metal5 so that their trunks start on a trunk layer.

Both clocks enter on Metal5 and are buffered by trees that the tree builder
plans from the placed sinks, with the cell of each level chosen for power. A
clock buffer switches every cycle whatever it drives, so at 118 MHz and the
typical corner its internal energy alone costs 2.4 uW for an sg13g2_buf_2,
4.3 uW for a buf_4, 8.5 uW for a buf_8 and 16.9 uW for a buf_16, and each
picofarad of clock net costs another 170 uW. Release 1.1 built its tree of
buf_16 alone and spent 24.8 mW in it (run r15).

``clk`` reaches 3,853 registers directly, 45 clock gates with 2,118 registers
behind them and 13 SRAM clock pins. ``ring_clk`` reaches 14 registers and
three gates with 110 behind them. The registers are spread over the whole
core, from none to 248 of them in a 200 um square, and so are the registers
of most gates (half of the gates have sinks more than 550 um apart).

================== ============== ===============================================
level              cell           rule
================== ============== ===============================================
leaf               sg13g2_buf_2   at most 8 registers within 80 um
branch             sg13g2_buf_8   a buffer every 250 um along the tree
root, delay        sg13g2_buf_8   the root of every tree and the balancing buffers
gates and SRAMs    sg13g2_buf_2   at most 2 gates or SRAM pins within 150 um
dummy loads        none
================== ============== ===============================================

Liberty's default fanout limit of 8 binds clock nets as well, so a leaf
buffer drives at most eight registers. A cluster of eight within 80 um
carries 23 fF of clock pins (2.9 fF each) and about 20 fF of wire (0.145
fF/um), about 45 fF in all. A buf_2 drives that in 0.21 ns with a 0.16 ns
transition at the slow corner, well inside the 0.4 ns clock limit, for 2.4 uW
where a buf_4 would take 4.3 uW. The registers on ``clk``'s own tree make 526
clusters of 7.3 on average, and the leaves are half of the tree's power,
about 9.4 uW each at typical, most of it in the leaf net itself.

Above the leaves a buf_8 drives each branch, with a buffer every 250 um. A
branch of 250 um carries 36 fF of wire and two buf_8 inputs (17 fF), which a
buf_8 drives in 0.14 ns with a 0.06 ns transition at slow, and the wire adds
about 11 ps. With a buffer every 100 um, as in release 1.1, the register tree
was 13 to 14 buffers deep, and with 250 um it is 7 to 8. A buf_4 in the
branches would save 0.8 mW, but it follows its load and wire more closely,
and the spread of register arrivals at slow grew from 0.44 to 0.58 ns with it
(run t18).

The builder puts the clock gates and the SRAMs on a tree of their own, gives
each gate's output a tree of its own, and then balances the trees against
each other with delay buffers of the root's cell. Its stock clustering hung up
to four gates within 1,371 um on one leaf, and the registers behind the gates
then arrived over 0.62 ns at slow. With at most two within 150 um they arrive
over 0.38 ns (run t18). A cluster size of one crashes the builder. The trees
behind the gates are built of branch cells only, one buf_8 for about every 3.5
registers, which costs little while the enables are mostly low, as in the
reference workload.

The balancing times each gate's CLK pin like a register's, so every gated
group arrives later than the free registers by its own tree. With the 76
gates of release 1.2 the clk arrivals spread over 0.84 ns at slow (run t20).
After the tree, each gate whose registers arrive more than 0.05 ns after the
free registers' mean therefore moves up the tree, past one buffer at a time,
unless the net above already has eight loads. That brought the spread to
0.49 ns at slow and 0.28 ns at fast (run t21).

In a small gated tree the builder may place no buffer below the root, since
it buffers a branch only where the branch runs 250 um. The roots under
``u_uf/list_clk``, ``u_uf/skid_clk`` and ``u_neighbor/skid_clock`` then
drove 32, 16 and 16 buffers against the fanout limit of 8 (run r16). After
the tree, before the gates are balanced, the loads of any clock net over the
limit are split by halving the longer side of their spread until each group
has 8 at most, and each group gets a copy of the driver at its centre. On
r16's tree that is 8 buffers on 3 nets.

There are no dummy loads. The builder adds them to even out the load of
sibling nets, and in release 1.1 its 501 dummy loads took 1.4 mW. The builder
takes no skew target, so the skew is what the clustering and the balancing
leave. At slow with placement parasitics the register arrivals spread over
0.40 ns (0.34 ns in release 1.1), and the hold repair after the tree needs
1,037 buffers where release 1.1 needed 1,489 (run t18).

The settings do not depend on the number of sinks. A register that moves
behind a gate leaves a free leaf, about 1.2 uW a register, and joins a gate's
tree, which switches only while its enable is high. More gates add leaves to
the gates' tree, two gates a leaf, and more delay buffers where the trees
behind the gates run deeper than the free ones (the tree step's log counts
them, CTS-0037).

Every trunk net, from the port to the inputs of the last buffer level ahead
of the registers, through the clock gates, has a rule of double width and spacing (0.40 um and
0.42 um) on Metal4 and Metal5 and is routed on those two layers only, save
the via stack at each pin. A pin may have up to 1.0 um of Metal1 to Metal3
within 1.0 um of it: where the stack cannot land on a free Metal4 track at
the double spacing, the router may step it over by up to two 0.48 um tracks;
any other wire below Metal4 is a fault of the trunk report, and so is any
shape of another net on Metal4 or Metal5 that comes closer to a trunk's
shapes than the rule's 0.42 um. The trunks are routed between global and
detailed routing, alone, in a session of their own and with Metal4 as the
lowest routing layer, so each pin gets a bare via stack; every later detailed route (the signals, antenna repairs,
ECO rounds) holds them as fixed wiring, with the router's patches and with
obstructions that keep other nets at the rule's spacing on Metal4 and
Metal5, and routes around them. A tree net is a trunk when a buffer or
inverter that drives loads hangs on it, directly or below a clock gate on
it. The net into a gate's CLK pin is therefore a trunk, with any registers
that share it, and the trunk report finds its trunks by the same definition,
whatever rule a net carries. Leaf nets, from the last buffers to registers
and SRAMs, are routed as signals.

Because the trunks are held, no antenna repair of the flow reaches them, and
the planned tree feeds small gates over long spans: an sg13g2_buf_2 input
has 0.21 um2 of gate, which 0.40 um trunk wire brings to the kit's ratio of
200 after 107 um. In run r16, 12 trunk nets broke it, up to 314 at a leaf
buffer and 310 at the root buffers behind the 1,083 um of Metal5 from the
``clk`` pin. So before global routing every trunk sink whose straight
distance to its driver would reach half that ratio (100 times its gate area
in trunk wire) gets an sg13g2_antennanp beside it. On r16's tree that is 645
diodes on 193 of the 428 trunk nets, about 0.1 mW of clock power, and it
covers all 14 pins that failed. A diode protects the Metal4 piece of its pin
only if it joins that piece, so in the trunk pass each diode's guides span
its own pin and the nearest other pin of the net. Without that, a diode 7 um
from its buffer joined the trunk elsewhere and the buffer's piece read 220
(run r17). The router may still join a diode to its pin through Metal5, which
is made after Metal4 (run r19: two leaf buffer inputs at 220 and 347 with
their diodes 2.4 um away). So after the pass every trunk net that breaks an
antenna rule gets a Metal4 jog at the rule's width from each diode's landing
to the landing of the pin beside it, where the rule's spacing to other wires
allows, and the pass fails if any trunk net still breaks one.
Release 1.0 was built before this trunk routing: its flow cut each trunk
net's guides below Metal4 back to its pins before detailed routing, and
routed the trunks with the signals.

The grid has Metal1 rails, TopMetal1 straps (2.2 um wide, 75.6 um pitch)
over the whole core and Metal5 straps (2.0 um wide, 30 um pitch) over the
macros, which cross the macros' upright Metal4 supply pins. The TopMetal1
straps are the supply pins. Signals use Metal2 to Metal5 and nothing is drawn
on TopMetal2.

Test
----

Every flop but the synchronizer flops is replaced by its scan twin after the
floorplan, and the chains are stitched by location after global placement:
eight chains in ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``, about 720
flops each) and one in ``ring_clk`` (``scan_in[8]`` to ``scan_out[8]``,
about 115 flops). No chain crosses a clock domain or starts or ends on a
synchronizer. Scan ports that the RTL leaves without a load or a driver get
a port buffer when the chains are stitched, like every other port. Every
clock gate has its SCE pin tied to ``scan_en``, so that every gated register
shifts. In scan shift,
``test_mode`` bypasses the reset synchronizers.

Verification
------------

The reference model (``model/lidar_seg_model.py``) is written from this
document. It processes beats one at a time in acceptance order and gives the
expected label words, descriptors and merges; ``model/gen_cases.py`` writes
every testbench run's stimulus and expectations into ``tests/cases``. The
testbench compares class, head, row and column of every label word exactly,
labels up to renaming, and descriptors one-to-one against the model's
components. Descriptor order is free, as the interface says.

Reference workload
~~~~~~~~~~~~~~~~~~

The workload run is built from the seed 20240. Four heads each send 60
whole columns (61,440 beats): head 0 columns 2020 to 31 across the seam,
head 1 columns 500 to 559, head 2 columns 1000 to 1059 and head 3 columns
1500 to 1559. At every beat the next head is drawn at random, weighted by the
beats each head has left.

================================ ===========================================================
setting                          value
================================ ===========================================================
T                                8
ground slope t                   tan 8 degrees, code 2303
mount height H                   500, 500, 490 and 510 (2.00 m, 2.00 m, 1.96 m, 2.04 m)
K1, K2 direction 0               2967, 2867 (theta 5 degrees, alpha 360/2048 degrees)
K1, K2 direction 1               5868, 5778 (theta 10 degrees, alpha 40/255 degrees)
K1, K2 directions 2 and 3        5913, 5778
elevation of row k               -25 + 40 k / 255 degrees
================================ ===========================================================

Each head's scene is ray-cast from the sensor at height H above flat ground,
out to 120 m, with ranges rounded to 4 mm. It holds a wall (30 m by 0.3 m by
3 m at 30 to 45 m), two cars (4.5 m by 1.8 m body with a cabin, 8 to 25 m,
random heading), two poles (3 to 7 m tall, 5 to 20 m), a pedestrian (5 to
15 m) and a gate whose two or three arms join through a post at the far
side, so that it forms U shapes and merges. An empty cell becomes a noise
return (1 to 80 m) with probability 0.002, and an echo is dropped with
probability 0.01. The model gives 17,793 empty, 19,958 ground and 23,689
object returns, 189 allocations, 74 merges and 115 descriptors, with at most
57 labels live.
