lidar_seg interface
===================

This page is the contract at the block's ports: what a user drives, what the
block answers, and what happens wherever two requests meet on one address or
resource. Bit layouts of the stream words, the ring frame and the status word
are in the specification (sections Streams and data formats, and
Configuration ring) and are not repeated here.

Ports
-----

============== ===== ====== ========= ==============================================
port           dir   width  clock     description
============== ===== ====== ========= ==============================================
clk            in    1      clk       core clock, 8.47 ns (40 ns in scan shift)
rst_n          in    1      async     core reset, active low
ret_valid      in    1      clk       return beat valid
ret_ready      out   1      clk       return beat accepted when high with ret_valid
ret_data       in    64     clk       return beat
lbl_valid      out   1      clk       label word valid
lbl_ready      in    1      clk       label word taken when high with lbl_valid
lbl_data       out   32     clk       label word
obj_valid      out   1      clk       object record valid
obj_ready      in    1      clk       object record taken when high with obj_valid
obj_data       out   128    clk       descriptor or merge record
ring_clk       in    1      ring_clk  ring clock, 40 ns, asynchronous to clk
ring_rst_n     in    1      async     ring reset, active low
ring_sin       in    1      ring_clk  ring serial input
ring_sout      out   1      ring_clk  ring serial output, bit 47 of the shift register
ring_shift     in    1      ring_clk  shift one bit
ring_capture   in    1      ring_clk  load the status word
ring_update    in    1      ring_clk  transfer the shift register to the core
test_mode      in    1      static    0 in functional mode; bypasses the reset synchronizers
scan_en        in    1      static    scan shift enable; 0 in functional mode
scan_in        in    9      clk/ring  chains 0 to 7 in clk, chain 8 in ring_clk
scan_out       out   9      clk/ring  chains 0 to 7 in clk, chain 8 in ring_clk
============== ===== ====== ========= ==============================================

Every port is registered at the pin. Inputs are sampled on the rising edge
of their clock and outputs change only after it.

Streams
-------

All three streams follow the usual valid/ready rules. A word moves on a
rising ``clk`` edge where valid and ready are both high. The block never
lowers ``lbl_valid`` or ``obj_valid`` without a transfer and never changes
the data while valid is high and ready is low. ``ret_ready`` does not depend
on ``ret_valid``, so a source may wait for ready before raising valid.

``ret_ready`` is high when all of these hold: the core is out of reset, the
tables have been cleared, the enable bit is set, no configuration update is
waiting to be applied, no flush is in progress, and the back end is not
stalled. When it falls, the beat presented in that cycle is not taken; no
accepted beat is ever lost or repeated.

Exactly one label word leaves for every accepted beat, in acceptance order.
With ``lbl_ready`` high and no merge or multi-step find in the way, the word
is presented at most 14 cycles after its beat was accepted.

Back-pressure
~~~~~~~~~~~~~

============================ ===============================================================
condition                    outcome
============================ ===============================================================
``lbl_ready`` held low       the label queue fills, the back end stalls, then the front end,
                             and ``ret_ready`` falls; nothing is lost, and traffic resumes
                             where it stopped once ``lbl_ready`` rises
``obj_ready`` held low       merge records wait in a four-entry queue; a merge that finds the
                             queue full stalls the back end and so ``ret_ready``; the emitter
                             stops, so no label is freed, and label words keep flowing while
                             no merge is needed
``ret_valid`` low            the pipeline runs empty; the emitter uses the idle read slots
============================ ===============================================================

Order and collisions
--------------------

Where two requests meet on one label, entry or register, the outcome is
fixed as below, or the order is stated to be free.

=================================================== ============================================================
case                                                outcome
=================================================== ============================================================
two returns fold into one label in nearby cycles    both are counted, in acceptance order; the fold forwards the
                                                    last three writes, so neither is lost
a merge and a find of the same label                the find sees the merge: merges not yet written to the parent
                                                    table are forwarded from the merge list
two merges in a row                                 done one per cycle; each stalls the back end, two cycles at
                                                    most per merge
the emitter visits a label that a return holds      the emitter leaves it; such a label is not timed out, because
                                                    it had a return in the current or previous column
a return meets a label the emitter has timed out    cannot happen: a timed-out label has no member in the current
                                                    or previous column of its head
merge record and the root's descriptor              every merge record naming a root is accepted before that
                                                    root's descriptor
merge record and later words of the child label     the child is freed only when the object queue is empty, so the
                                                    record is accepted before any word of a later use of the label
descriptor and later words of the same label        the label is freed only when its descriptor has been accepted
order of descriptors among components               free: the emitter's walk order, which depends on timing
order between the label and the object stream       free, apart from the two rules above and a flush (below)
configuration update against traffic                applied between returns after the pipeline drains; each return
                                                    sees the old or the new settings, never a mix
ground settings update                              each head takes it at its next column start
elevation write against ingest                      applied only while disabled; otherwise dropped with ``refused``
ring update while a handshake is open               dropped, with ``dropped`` set
flush against traffic                               ingest stops at once; beats already accepted are labelled and
                                                    counted, and their label words accepted, before the first
                                                    flush descriptor
previous-column read and write of one entry         the read is ignored (only with malformed input)
=================================================== ============================================================

Resets
------

The reset lengths, the first legal access after each reset and the behaviour
of a reset of one side during a transfer are given in the specification,
section Resets. A reset acts at the third rising edge of its clock after the
pin falls (the fourth when the pin falls close to an edge). A transfer can
still complete at that edge, and none after it. While a side is in reset its
outputs show no transfer: ``ret_ready``, ``lbl_valid`` and ``obj_valid`` are
low during a core reset, and ``ring_sout`` is low during a ring reset.

Ring access
-----------

A frame is written by 48 cycles of ``ring_shift`` with the frame's bit 47
first, then one cycle of ``ring_update``. The status word is read by one
cycle of ``ring_capture`` followed by 48 cycles of ``ring_shift``, bit 47
first on ``ring_sout``. A user should read ``busy`` back as 0 before the
next update, or check ``dropped`` after a burst.
