Dragonfish-MUD interface
========================

This document gives what is seen at the ports and registers of ``mud``, and
at the exchange ports of ``mud_lane``. The arithmetic behind the data is in
the Dragonfish-MUD specification.

Block ports
-----------

============================ ===== ========== ==================================================
port                         dir   clock      function
============================ ===== ========== ==================================================
``clk``                      in               core clock, 115.2 MHz
``rst_n``                    in    async      core reset, active low
``axil_phase``               in    clk        high in the core cycle that ends on a rising edge
                                              of the 57.6 MHz AXI4-Lite clock
``axil_rst_n``               in    async      AXI4-Lite reset, active low
``stream_clk``               in               sample stream clock, 96 MHz
``stream_rst_n``             in    async      stream reset, active low
``s_axis_tdata[31:0]``       in    stream_clk sample: I in bits 9:0, Q in bits 25:16, rest ignored
``s_axis_tvalid``            in    stream_clk
``s_axis_tready``            out   stream_clk
``s_axis_tlast``             in    stream_clk last sample of a record
``m_axis_tdata[31:0]``       out   clk        four soft decisions, ``d[4w+i]`` in bits ``8i+7:8i``
``m_axis_tvalid``            out   clk
``m_axis_tready``            in    clk
``m_axis_tlast``             out   clk        last word of a user
``s_axil_awaddr[11:0]``      in    axil_clk
``s_axil_awvalid``           in    axil_clk
``s_axil_awready``           out   axil_clk
``s_axil_wdata[31:0]``       in    axil_clk
``s_axil_wstrb[3:0]``        in    axil_clk
``s_axil_wvalid``            in    axil_clk
``s_axil_wready``            out   axil_clk
``s_axil_bresp[1:0]``        out   axil_clk   OKAY (0) or SLVERR (2)
``s_axil_bvalid``            out   axil_clk
``s_axil_bready``            in    axil_clk
``s_axil_araddr[11:0]``      in    axil_clk
``s_axil_arvalid``           in    axil_clk
``s_axil_arready``           out   axil_clk
``s_axil_rdata[31:0]``       out   axil_clk
``s_axil_rresp[1:0]``        out   axil_clk   OKAY (0) or SLVERR (2)
``s_axil_rvalid``            out   axil_clk
``s_axil_rready``            in    axil_clk
``scan_en``                  in               scan shift enable
``test_mode``                in               opens clock gates, bypasses reset synchronizers
``scan_in[18:0]``            in               chain inputs
``scan_out[18:0]``           out              chain outputs
============================ ===== ========== ==================================================

Records in
----------

A record is exactly 3,072 beats on the sample stream, one sample a beat,
with ``s_axis_tlast`` on the last. The stream fills the two record buffers in
turn, starting with buffer 0 after ``rst_n``. ``s_axis_tready`` is low while
both buffers are full or in use, and while ``stream_rst_n`` is asserted or
being released. When ``rst_n`` falls alone, ``s_axis_tready`` is low from
the third ``stream_clk`` edge after the fall until ``rst_n`` has been
released. Apart from its clear by ``stream_rst_n``, it changes only on rising
edges of ``stream_clk``.

* A record whose ``tlast`` comes before beat 3,072 (short) is dropped.
* A record with no ``tlast`` on beat 3,072 (long) is dropped, together with
  every beat up to and including the next ``tlast``. It sets ``DROP`` and
  counts as dropped at beat 3,072, and the closing ``tlast`` sets nothing.
* A partial record cut by either reset is dropped.
* After every drop the next beat starts a new record in the same buffer, and
  the sticky ``DROP`` bit is set, except after a cut by ``rst_n``.

A record cut by ``stream_rst_n`` is partial from its first taken beat,
whether or not that beat has crossed the stream FIFO, so a single taken beat
is enough to set ``DROP``, count one drop and clear the ready bits of the
records not started. A record whose ``tlast`` was taken before the cut is
kept if the core had taken its last beat from the FIFO when it saw the
reset, and is otherwise dropped. At one beat a ``stream_clk`` cycle, a cut
less than two ``stream_clk`` cycles after the edge that takes the ``tlast``
handshake drops the record, and a cut six or more cycles after it keeps it.
In between, the result depends on the phase of the two clocks. A record cut
by ``rst_n`` is dropped with everything else, together with the beats taken
before ``s_axis_tready`` falls, and ``rst_n`` clears ``DROP`` and sets
``CORE_RESET`` instead.

A buffer is complete after its ``tlast`` has been written. It is in use from
then until the end of the turnaround after its record's stage 3 detection
pass. ``FULL[b]`` rises and ``NEXT_BUFFER`` changes on the sixth to tenth
``clk`` edge after the ``stream_clk`` edge that takes the ``tlast``
handshake, depending on the phase of the two clocks and on the beat rate.

Because the samples pass through a 16-entry FIFO, the stream side stops
taking beats after every ``tlast`` until the core has taken the record and
a buffer is free for the next one, which leaves a short gap between records
even when a buffer is free.

Record start and parameter sets
-------------------------------

Software writes parameter set ``b`` for the record in buffer ``b`` and then
sets ``READY[b]``. Records start in the order in which their buffers were
filled. A record starts when its buffer is complete, ``READY[b]`` is set,
``DROP`` is clear and no other record is running. ``BUSY`` rises on the
``clk`` edge after the one that meets the last of these. For a write to
``READY`` or ``STATUS`` that meets it, with the slave otherwise idle, that is
the seventh ``clk`` edge after the one that takes the write. ``BUSY`` falls,
and ``RECORD_CYCLES`` and ``RECORD_COUNT`` take the record, on the ``clk`` edge
that ends the turnaround after its stage 3 detection pass. ``READY[b]`` and
``FULL[b]`` fall on the next edge, and ``m_axis_tvalid`` rises with the
record's first decision word on the 17th edge after the fall of ``BUSY``.

When a record is dropped, every ready bit whose record has not started is
cleared, and no record starts until software clears ``DROP``. This keeps a
set from being applied to a record other than the one it was written for.

Decisions out
-------------

After its stage 3 the record's decisions are sent on the decision stream,
user 0 to user 31, 64 words a user, word ``w`` carrying ``d[4w]`` to
``d[4w+3]`` of that user. ``m_axis_tlast`` is high on word 63 of every user,
so a record is 32 packets and 2,048 words. ``m_axis_tdata`` and
``m_axis_tlast`` hold while ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low. The read-out of a record must end before the next record's stage 2
detection pass, which waits for it, so back-pressure on the decision stream
slows the detector and never loses data.

Register map
------------

All registers are 32 bits wide. Bits that the table does not name read as
zero, and address bits 1:0 are ignored. ``wstrb`` selects the bytes that a
write changes. Unmapped addresses read as zero and ignore writes, with OKAY.
``ID``, ``RECORD_CYCLES`` and ``RECORD_COUNT`` ignore writes and answer OKAY.

============== ================= ====== ===============================================================
address        name              access bits
============== ================= ====== ===============================================================
0x000          ``ID``            RO     0x4D55_4401
0x004          ``STATUS``        RO/W1C 0 ``CORE_RESET`` (W1C), 1 ``PHASE_ERROR`` (W1C), 2 ``DROP``
                                        (W1C), 3 ``BUSY``, 4 ``FULL0``, 5 ``FULL1``, 6 ``NEXT_BUFFER``,
                                        7 ``READOUT``
0x008          ``READY``         RW1S   0 ``READY0``, 1 ``READY1``; writing 1 sets, writing 0 has no effect
0x00C          ``RECORD_CYCLES`` RO     16:0 core cycles of the last finished record, from the start of its
                                        first pass to the end of the turnaround after its stage 3 detection
                                        pass, saturating at 0x1FFFF
0x010          ``RECORD_COUNT``  RO     15:0 records finished, 31:16 records dropped, both wrapping
0x400 to 0x7FC ``PARAM``         RW     15:0 parameter field, at ``0x400 + set*0x200 + user*0x10 +
                                        field*4``; fields: 0 amplitude (7:0), 1 phase (15:0), 2 frequency
                                        (15:0), 3 timing (3:0)
============== ================= ====== ===============================================================

``CORE_RESET`` is set by ``rst_n`` and ``PHASE_ERROR`` by any core cycle in
which ``axil_phase`` differs from the phase toggle. ``BUSY`` is high while a
record runs and ``READOUT`` while decisions remain in the banks. ``FULL0`` and
``FULL1`` are high while a buffer is complete or in use. ``NEXT_BUFFER`` is the
buffer that the next record will fill.

``rst_n`` also clears every other ``STATUS`` bit, ``READY``, ``RECORD_CYCLES``
and ``RECORD_COUNT``. ``axil_rst_n`` and ``stream_rst_n`` leave these
registers as they are, apart from the drop of a record cut by
``stream_rst_n``.

Access rules
------------

Requests that meet on one register or resource have these outcomes.

* A write to a parameter set whose ready bit is set, or whose record is
  running, is ignored and answered with SLVERR. A write to the other set
  lands normally, and the running record is not disturbed.
* A write to ``READY[b]`` in the cycle in which the hardware clears it
  leaves it set.
* A write or read of ``STATUS``, ``READY``, ``RECORD_*`` or ``PARAM``
  taken while ``rst_n`` is asserted or before the fifth ``clk`` edge
  after it rises (a write with the later of its address and data
  handshakes) is answered with SLVERR, and a write is dropped. So is a
  write whose target enters reset before it lands. An OKAY can still come
  up to two ``axil_clk`` periods after ``rst_n`` falls, for a write that
  landed before the fall or a read that was answered before it. Such a
  read returns the value that the register held before the reset. ``ID``
  answers OKAY at all times.
* ``rst_n`` clears both parameter sets, so ``PARAM`` reads zero after it.
* A W1C write to ``STATUS`` in the cycle in which the hardware sets the same
  bit leaves it set.
* Reads return the value after every earlier write that was answered.
* The slave takes one write and one read at a time. A write and a read in
  the same cycle are both taken, and their order is free.

Internally the record store, residual buffer and soft-symbol banks are
single-port. Their accesses never meet, by the schedule, except in the
soft-symbol banks, where the stage accesses of an engine go first and the
read-out waits. The record store buffer that the stream writes is never
the one that the core reads.

Lane exchange ports
-------------------

Every exchange port of ``mud_lane`` is registered inside the lane, and again
in the top. Times below are in ``clk`` cycles at the lane port, counted from
the cycle ``P`` in which ``seq_start`` is high there.

==================== ===== ======================================================================
port                 dir   function
==================== ===== ======================================================================
``clk``              in    lane clock, from its whole-lane gate in the top
``rst_n``            in    core reset after the top's synchronizer
``scan_en``          in
``test_mode``        in
``scan_in[3:0]``     in
``scan_out[3:0]``    out
``seq_start``        in    one-cycle pulse that starts a pass
``seq_pass``         in    0 regeneration, 1 detection
``seq_first``        in    stage 1: regenerate from zero symbols
``seq_half``         in    bank half that the detection pass writes; the other one is read
``seq_set``          in    parameter set of the record
``res_i[13:0]``      in    residual sample ``n``, held from ``P + 4 + 4n`` to ``P + 7 + 4n``;
``res_q[13:0]``      in    zero for ``n`` of 3,072 and on
``sum_valid``        out   high for four consecutive cycles a sample, slots 0 to 3 in order,
                           for every sample of a regeneration pass
``sum_i[12:0]``      out   sum of the lane's two engines for that slot
``sum_q[12:0]``      out
``cfg_write``        in    one-cycle write strobe
``cfg_set``          in    parameter set
``cfg_user[2:0]``    in    lane user, ``4 * engine + slot``
``cfg_field[1:0]``   in    0 amplitude, 1 phase, 2 frequency, 3 timing
``cfg_wdata[15:0]``  in
``cfg_rdata[15:0]``  out   the field addressed by ``cfg_set``, ``cfg_user``, ``cfg_field``
                           two cycles earlier
``dec_req``          in    one-cycle read request for one bank word
``dec_engine``       in
``dec_user[1:0]``    in    slot
``dec_word[5:0]``    in
``dec_half``         in
``dec_valid``        out   one-cycle pulse with the word, at most 32 cycles after ``dec_req``
``dec_data[63:0]``   out
==================== ===== ======================================================================

``seq_pass``, ``seq_first``, ``seq_half`` and ``seq_set`` hold from ``P``
until the next ``seq_start``. The next ``seq_start`` comes at least
4 x 3,123 + 96 cycles after ``P``. By then the lane has written every soft
symbol of the pass. Only one ``dec_req`` is outstanding at a time, and a
``cfg_write`` never comes during a pass that uses the same set.
