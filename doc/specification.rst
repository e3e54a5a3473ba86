Dragonfish-MUD specification
============================

The block is a 32-user parallel-interference-cancellation (PIC) multiuser
detector for GMSK bursts of the AIS band, built on IHP SG13G2 with a core
clock of 115.2 MHz. It sits in the ground-station receiver between the
channelizer, which delivers one collided slot record at a time, and the HDLC
deframer. A record is 3,072 complex samples of 10-bit I/Q, or 256 symbol
periods at 12 samples per symbol. We run three cancellation stages over each
record and send 8-bit soft decisions for the 256 symbols of each of the 32
users. Software describes every user by four parameters (amplitude, phase,
frequency, timing) over AXI4-Lite before the record starts.

The ports, registers and transfer rules are in the interface document
(Dragonfish-MUD interface). This document gives the arithmetic, the schedule,
the clocks and resets, and the physical plan. The reference model in
``model/`` computes exactly what is written here, bit for bit.

Organization
------------

The top ``mud`` holds the record store, the residual buffer, the cross-lane
adder tree, the residual broadcast, the stage sequencer, the AXI4-Lite
registers and the decision read-out. Four copies of the hardened partition
``mud_lane`` sit at the corners of the block. A lane holds ``ENGINES`` = 2
engines, the parameter registers of eight users, the engine combiner and one
soft-symbol bank per engine.

User ``u`` (0 to 31) is served by lane ``u div 8``, engine ``(u div 4) mod 2``
and slot ``u mod 4`` of that engine. An engine interleaves its four users
sample by sample: in cycle ``c`` of a pass it works on slot ``c mod 4`` at
sample ``c div 4``.

Processing schedule
-------------------

Every stage takes two passes over the record.

* Regeneration pass. Every engine regenerates its users from the previous
  stage's soft pseudo-symbols and rotates them into the common frame. Each
  lane adds its two engines, the top adds the four lanes and accumulates the
  four slots, and the top writes residual = record - sum of all 32 users into
  the residual buffer.
* Detection pass. The top reads the residual and broadcasts it to all lanes.
  Every engine adds its own regenerated user back, derotates, matched-filters
  on the principal Laurent pulse and writes new soft pseudo-symbols.

Stage 1 regenerates from zero symbols, so its residual is the record itself.
A pass covers samples 0 to 3,122 (``PASS_SAMPLES`` = 3,123). The samples past
3,071 complete the pulses of the last symbols of every user at the largest
timing offset. A pass therefore takes 4 x 3,123 = 12,492 cycles. The
sequencer leaves at least ``PASS_TURNAROUND`` = 96 cycles between the last
sample of a pass and the start of the next, so a record takes about
6 x (12,492 + 96) = 75,528 cycles against the limit of 90,000.

Arithmetic
----------

All values are two's complement integers. ``rshift(x, k)`` is
``floor((x + 2**(k-1)) / 2**k)``, a rounding arithmetic shift.
``clip(x, lo, hi)`` saturates.

Pulse
~~~~~

The principal Laurent pulse of GMSK with BT = 0.4 and a Gaussian frequency
pulse three symbols long is four symbols long, 48 taps at 12 samples per
symbol, scaled to a peak of 255. The taps ``C[0]`` to ``C[47]`` are:

.. code-block:: text

   0 0 0 0 1 1 3 5 10 16 25 38 54 73 94 118 142 166 188 208 225 238 248 253
   255 253 248 238 225 208 188 166 142 118 94 73 54 38 25 16 10 5 3 1 1 0 0 0

Their energy ``E = sum(C[t]**2)`` is 850,177.

User parameters
~~~~~~~~~~~~~~~

=========== ======= ============================================================
field       bits    meaning
=========== ======= ============================================================
amplitude   8       ``A``, unsigned, in units of the sample LSB; 0 disables the user
phase       16      ``P``, unsigned, initial carrier phase, a full turn is 2**16
frequency   16      ``F``, signed, phase step per sample, a full turn is 2**20
timing      4       ``T``, unsigned, 0 to 15 samples, the position of symbol 0
=========== ======= ============================================================

The pulse of symbol ``k`` of a user starts at sample ``12k + T`` and covers
samples ``12k + T`` to ``12k + T + 47``. The largest offset is 15, so the
pulse of symbol 255 ends at sample 3,122 at most.

Carrier
~~~~~~~

The phase of user ``u`` at sample ``n`` is
``theta(n) = (P * 16 + F * n) mod 2**20``. The sine and cosine come from a
table indexed by ``p = theta div 2**10`` (10 bits). With the quarter table
``Q[i] = floor(2047 * sin(2 pi i / 1024) + 0.5)`` for ``i`` = 0 to 256, the
quadrant ``q = p div 256`` and ``i = p mod 256``:

===== =============== ===============
q     sin             cos
===== =============== ===============
0     ``Q[i]``        ``Q[256-i]``
1     ``Q[256-i]``    ``-Q[i]``
2     ``-Q[i]``       ``-Q[256-i]``
3     ``-Q[256-i]``   ``Q[i]``
===== =============== ===============

Regeneration
~~~~~~~~~~~~

A stage regenerates from the soft pseudo-symbols ``s[k]`` (k = 0 to 255) that
the previous stage wrote. Stage 1 uses ``s[k] = 0``. Outside 0 to 255,
``s[k] = 0``. For user ``u`` at sample ``n``, with ``m = n - T``:

* ``h = floor(m / 12)``, and for ``i`` = 0 to 3, ``k_i = h - i`` and
  ``t_i = m - 12 k_i``, which runs from 0 to 47.
* The pseudo-symbol of symbol ``k`` is ``j**k * s[k]``, with ``j`` the
  imaginary unit, so even symbols fall on the in-phase axis and odd ones on
  the quadrature axis::

    bI = sum over even k_i of (-1)**(k_i/2)     * s[k_i] * C[t_i]
    bQ = sum over odd  k_i of (-1)**((k_i-1)/2) * s[k_i] * C[t_i]

* Scaling and amplitude::

    gI = rshift(A * rshift(bI, 10), 8)
    gQ = rshift(A * rshift(bQ, 10), 8)

* Rotation into the common frame with ``c = cos(theta(n))`` and
  ``s = sin(theta(n))`` from the table::

    rI = clip(rshift(gI * c - gQ * s, 15), -2048, 2047)
    rQ = clip(rshift(gI * s + gQ * c, 15), -2048, 2047)

``r(n)`` (12 bits a component) is the regenerated user. The same value is
used in both passes of a stage.

Residual
~~~~~~~~

For samples ``n`` below 3,072, with the record sample ``x(n)`` (10 bits a
component)::

    e(n) = clip(x(n) - sum over all 32 users of r_u(n), -8192, 8191)

a component at a time. The residual buffer holds ``e`` for samples 0 to
3,071. For the detection of samples from 3,072 on, ``e(n) = 0``.

Detection
~~~~~~~~~

For user ``u`` at sample ``n``:

* Add-back: ``v(n) = e(n) + r_u(n)``, 15 bits a component.
* Derotation::

    zI = rshift(vI * c + vQ * s, 11)
    zQ = rshift(vQ * c - vI * s, 11)

* Matched filter over the pulse of symbol ``k``, taking the axis of its
  pseudo-symbol (``k mod 4`` = 0: ``zI``, 1: ``zQ``, 2: ``-zI``, 3: ``-zQ``)::

    y[k] = sum for t = 0 to 47 of C[t] * axis_k(z(12k + T + t))

* Normalization by the amplitude with the gain
  ``G(A) = floor((2 * 2**27 * 255 + A * E) / (2 * A * E))`` for A of 1 to
  255, and ``G(0) = 0``::

    s_new[k] = clip(rshift(y[k] * G(A), 13), -16384, 16384)

``s_new`` is the soft pseudo-symbol (16 bits, 16,384 stands for +1) that the
next stage regenerates from. Note that the pulse peaks of symbols 254 and 255
(samples 3,072 + T and 3,084 + T) lie past the record, so their estimates
rest on a truncated pulse and, from stage 2 on, partly on the user's own
regeneration. They are computed and sent like every other symbol. A clean user of amplitude ``A`` gives values
near +-16,384, and the clip bounds every symbol's weight in the next
regeneration to one.

Soft decisions
~~~~~~~~~~~~~~

The deframer needs the data symbols, and the sign of a pseudo-symbol follows
the running product of the data. The read-out therefore sends, for each user
after stage 3, ::

    d[k] = clip(rshift(s[k] * s[k-1], 21), -128, 127)

with ``s[-1] = 16384``, so symbol 0 is referred to +1. ``d`` is 8 bits.

Widths at a glance
~~~~~~~~~~~~~~~~~~

========================= ====== ==========================================
value                     bits   note
========================= ====== ==========================================
record sample             10     per component
regenerated user ``r``    12     saturated
lane sum                  13     two users
adder tree sum            17     32 users
residual ``e``            14     saturated
detection input ``v``     15
derotated ``z``           17
matched filter ``y``      32
soft pseudo-symbol ``s``  16     +-16,384
soft decision ``d``       8      saturated
========================= ====== ==========================================

Memories
--------

All 15 SRAMs are RM_IHPSG13_1P_512x64_c2_bm_bist behind ``mud_sram_512x64``.
Every write is a whole word, so the bit mask is tied high. The BIST pins are
tied inactive and ``A_DLY`` is tied high. Read data is held by the macro
until the next read.

================= ===== ==================================================== ==================================
store             banks word                                                 address
================= ===== ==================================================== ==================================
record store      4     samples ``3w+i`` at bits ``20i+19:20i``, each        buffer ``b`` uses banks ``2b`` and
                        ``{Q[9:0], I[9:0]}``, bits 63:60 zero                ``2b+1``, word ``w`` of 1,024 in bank
                                                                             ``2b + w div 512`` at ``w mod 512``
residual buffer   3     samples ``2w`` at bits 27:0 and ``2w+1`` at 55:28,   word ``w`` of 1,536 in bank
                        each ``{Q[13:0], I[13:0]}``, bits 63:56 zero         ``w div 512`` at ``w mod 512``
soft-symbol bank  8     ``s[4w+i]`` at bits ``16i+15:16i``                   ``{half, slot[1:0], w[5:0]}``
================= ===== ==================================================== ==================================

Every access is one word in the cycle in which ``mud_sram_512x64`` is
selected. ``A_MEN`` is the select, and an access either reads or writes the
whole word. No access uses write-through: ``A_REN`` is low in every write, so
the macro output keeps the last word read. The load power figure rests on
these accesses.

================= ================================================ ====================================================
store             written                                          read
================= ================================================ ====================================================
record store      by the stream input as the record arrives        by the adder tree in regeneration passes
residual buffer   by the adder tree in regeneration passes         by the broadcast in detection passes
soft-symbol bank  by the matched filter in detection passes, each  by the regenerators' prefetch in regeneration
                  word once in a stage when its fourth symbol is   passes, and by the decision read-out
                  complete
================= ================================================ ====================================================

A write takes the bank in its cycle. In the soft-symbol bank a read waits,
and prefetch reads go before read-out reads, the prefetch in slot order.

A stage reads the bank half that the previous stage wrote and writes the
other. From the last ``rst_n`` on, a soft-symbol word is therefore written
again only after the bank has written words of the other half. Stage 1 writes
the half that does not hold the previous record's final decisions, so the
final half alternates between records. The read-out of a record runs during
the next record's stage 1 and must end before that record's stage 2
detection pass, which the sequencer holds back until it has.

The SRAM clock-to-output at the slow corner is about 6.5 ns of the 8.68 ns
period, so every read data bit goes straight into a register placed at the
macro's pin edge.

Clocks
------

========== ========================================= ========== ==========================================
clock      source                                    period     notes
========== ========================================= ========== ==========================================
clk        port ``clk``                              8.6806 ns  core, 115.2 MHz
axil_clk   clock gate on ``clk``, enabled by the     17.3611 ns AXI4-Lite, synchronous to ``clk``
           phase toggle
stream_clk port ``stream_clk``                       10.4167 ns 96 MHz, asynchronous to ``clk``
========== ========================================= ========== ==========================================

Each lane gets ``clk`` through its own whole-lane clock gate in the top,
placed near the root. The parameter registers sit directly on the lane's
clock with no further gate, while the engines have their own enable gates.
All gates are ``sg13g2_slgcp_1`` behind ``mud_clock_gate`` and ``test_mode``
opens them. Every core gate but the ``axil_clk`` gate is also open while
the synchronized core reset is asserted (section RTL freeze). The stream
FIFO's entry gates on ``stream_clk`` stay shut in the stream reset (section
Resets).

Outside test mode and reset the gate's ``SCE`` is low, so it passes an edge
only when its enable asks for one. The idle power figure rests on the
enables of the gates other than the ``axil_clk`` gate:

============================ ============== ===========================================================
gate                         clock          passes edges for
============================ ============== ===========================================================
lane (4)                     ``clk``        a running record, decisions left in the lane's banks, and
                                            8 cycles before and after each configuration access
engine (8)                   lane clock     a pass from its start, a read-out request for the engine's
                                            bank, and a bank still busy
SRAM (15)                    its store's    an access of that SRAM
adder tree                   ``clk``        regeneration passes
configuration                ``clk``        a configuration access with its margin
read-out data (4)            ``clk``        a word returning from the lane's bank
bank read register (7)       ``clk``        the cycle after a read of its record store or residual
                                            buffer bank
stream FIFO entries          ``stream_clk`` a write into the entry
stream input entry           ``clk``        a beat taken from the FIFO
============================ ============== ===========================================================

The sequencer's ``seq_start`` starts every pass in the lanes. The adder tree
takes it as ``regen_start`` in regeneration passes alone, in a cycle in which
``regen`` is high.

``axil_phase`` is high in the core cycle that ends on a rising edge of the
chip's 57.6 MHz AXI4-Lite clock. The enable of the ``axil_clk`` gate is a
toggle flop ``t`` with ``t_next = not (t or axil_phase)``. It passes every
second core edge when ``axil_phase`` alternates, aligns itself within three
cycles after any disturbance, and never passes two consecutive edges. With
``axil_phase`` stuck high it stops ``axil_clk``. A sticky status bit records
any cycle in which ``axil_phase`` differs from ``t``. The toggle has no
reset, so ``rst_n`` never stops ``axil_clk``.

Resets
------

``rst_n`` (core), ``axil_rst_n`` (AXI4-Lite) and ``stream_rst_n`` (stream)
are active low. Each clears its own domain asynchronously and is released
through ``mud_reset_sync``. Where a reset also clears logic of another
domain, that logic sees it through a synchronizer in both edges, so the clear
happens on a clock edge of the live domain, after the crossing into it has
been blocked. The stream reset stops writes into the stream FIFO at once and
clears its write pointer on the third ``stream_clk`` edge after it falls.
The core clears its side two ``clk`` edges after the fall, so it still sees
which entries were written, and no entry changes while it can read them. A
request that crosses between domains, and its acknowledgement, are
taken from the second and third stages of their synchronizers, only after
they were seen stable on two consecutive edges of the receiving clock. A
first stage feeds nothing but its second, so an asynchronous clear in the
sending domain can abort a transfer and never corrupts one. The response
data are not reset, so a response taken as ``rst_n`` falls carries the
value from before the reset.

============== =========================================================== =================
reset          effect                                                      least length
============== =========================================================== =================
rst_n          clears the sequencer, lanes, adder tree, read-out, ready    32 ``clk`` cycles
               bits and both sides of the stream FIFO and packer. Drops a
               partial or queued record and any decisions not yet sent.
               Sets the core-reset status bit.
axil_rst_n     clears the AXI4-Lite slave. A transfer in flight is         32 ``clk`` cycles
               dropped with no response. Parameters and ready bits keep
               their values.
stream_rst_n   clears both sides of the stream FIFO and the packer. A      32 ``clk`` cycles
               partial record is dropped, and sets the drop status bit
               once one of its beats has been taken. Records already
               complete are kept.
============== =========================================================== =================

``s_axis_tready`` is low while ``stream_rst_n`` is asserted or being
released, and from the third ``stream_clk`` edge after ``rst_n`` falls until
``rst_n`` has been released. ``rst_n`` reaches it only through the stream
side's synchronizer, so apart from its clear by ``stream_rst_n`` it changes
only on ``stream_clk`` edges. ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low while ``axil_rst_n`` is. ``m_axis_tvalid`` is low
while ``rst_n`` is. The 32-cycle length covers the two-stage synchronizers
of every clock, at least three edges of ``stream_clk`` and ``axil_clk``, and
the four-cycle transfer of a FIFO pointer.

Clock trees
-----------

Core skew is the spread of clock arrival over every core register of the
block, lanes and top together, at the slow and the fast corner. SRAM clock
pins are left out, because the banks are clocked early on purpose. The
0.6 ns is spent as one window around the top's aim: at each corner every
core register, the lanes' through their views, arrives within 0.25 ns of
it. That gives at most 0.50 ns and leaves 0.10 ns for the lane view's
latency moving differently from the top's wires. Insertion from the ``clk``
pin to the latest register stays under 5.1 ns.

In the lane, the tree builder clusters the flops by eight, since the kit's
Liberty limits every buffer to a fanout of eight, and builds with
``sg13g2_buf_16`` at the root and ``sg13g2_buf_4`` and ``sg13g2_buf_8``
below, about ten levels deep. The two engine gates are then moved to the
taps of the ungated tree at which their own flops meet the aim, midway
between the ungated flops and the later engine hung on the ``clk`` net, so
that gated and ungated flops stand at the same depth. The builder leaves
a few flops that no cluster took on a branch net among its buffers, up to
900 um from the driver, one level early: on closure run 13 nine
``addback_*`` flops hung on one such net of 893 um behind a leaf delay
buffer. So before the leaf balance, the flops of every tree net that spans
more than 200 um (half perimeter of all its pins) are taken off it in
groups of up to eight within 100 um, each group behind an
``sg13g2_buf_4`` at its centre. Every leaf net then spans 200 um at most,
and the stage reports the longest ones (``reports/leaf_nets.rpt``). A leaf
net whose flops still come more than 0.12 ns before the mean of all flops
gets an ``sg13g2_buf_4`` in front of them, for up to three rounds. Each SRAM's gate
is hung on its engine's branch where the bank is clocked about 0.4 ns
(0 to 0.6 ns) ahead of the registers. The lane's clock tree stage holds the
register spread to 0.40 ns and reports it per branch. The lane's ECO
reads every flop clock pin's slew at the typical corner, on the extraction
with that corner alone, against an aim of 135 ps (sign-off's limit is
150 ps). Where a pin over the aim hangs on a net driven by a tree buffer
below ``sg13g2_buf_16``, that buffer is sized to ``sg13g2_buf_16``;
only a pin on another net gets an ``sg13g2_buf_4`` beside it. Sizing the
leaf's driver lowers the slew of every pin on it and adds no stage, while
a buffer beside each pin puts its flop late (closure run 13: up to 0.29 ns
after the lane's other registers at the slow corner).

In the top, a ``sg13g2_buf_16`` stands at each clock pin. The four lane
gates stand beside the ``clk`` root, and each lane's ``clk`` pin has its
own ``sg13g2_buf_16`` with ``sg13g2_buf_8`` repeaters every 400 um back to
its gate. Beside the gate, the gate drives two trim buffers in series
(``clk_lane_trim``, ``sg13g2_buf_2`` as the tree stage puts them) and a
fixed ``sg13g2_buf_16`` (``<lane>_clock_gate_driver``), which drives the
wire to the first repeater, so that the gate, an ``sg13g2_slgcp_1``, drives
no long wire (closure run 8: driving about 294 um itself, lane 1's gate
stage moved by 0.05 ns between two ECO rounds with no move of its own).
The trims are the fine step of the lane balance below, and every net whose
load a trim's size changes is a few microns long. A lane's registers are
clocked at its ``clk`` pin plus the mean of the shortest and longest clock
paths that its view gives, and the lane gate takes the tap at which that
sum meets the top's flops. If the lanes
come later than the top's flops even from the root, a chain of
``sg13g2_buf_8`` after the root delays the top's tree. The gates of the
top's units, the bank read registers' gates among them, are moved to the
taps at which their flops meet the mean of the ungated flops, so those
registers sit on the core tree and not on an SRAM branch. The top's tree
stage reports its longest leaf nets as the lane's does, but keeps the
flops that the builder left on its branch nets (the longest, on closure
run 13, 974 um to one flop of ``u_axil_regs``). Grouped behind buffers of
their own as in the lane, in a trial on closure run 13b's placement, they
took the longest leaf net to 201 um but came a level later than the
balance allows for: the ``axil_clk`` flops spread to 4.549 to 4.905 ns
against the ``clk`` flops' mean of 4.623 ns, and setup at the tree stage
fell to -0.10 ns (-0.00 ns without them). Leaf nets more than 0.12 ns early get a buffer, and leaf buffers more than 0.20 ns late
move one level up, for up to four rounds. The SRAM gates are hung 0.4 ns
ahead of the top's flops, each gate first moved beside its bank's ``A_CLK``
pin, so that the gate's output wire stays short. A second pass, after
legalization, hangs again every gate, lane and bank that is off its aim by
more than 0.1 ns. A unit gate whose flops still come more than 0.25 ns after
the aim from every tap near it is driven from an earlier tree net up to
1,200 um away, through an ``sg13g2_buf_8`` halfway along; this serves the
held gates at the west end of the record store and the residual buffer,
whose flops spread over 720 um and whose only near taps are late leaves.

The reset-open enable (``SCE``) of the four lane gates takes a line of its
own: an ``sg13g2_buf_8`` beside the gates, ``sg13g2_buf_8`` repeaters
every 400 um, and an ``sg13g2_buf_4`` beside the driver of the lowest net
of the core reset's fanout tree that the four gates share. Placement puts
each lane gate beside its enable register, about 1,300 um from the clock
root, and once the tree stage has moved the gates to the root, the leaves
of that tree would stretch to them. Left to design repair, the ``SCE``
pins kept 0.26 ns of clock-gating slack at sign-off, which any lane
balance that moved a gate earlier on the chain would spend (closure
run 8). The gates' ``GATE`` pins are driven from their enable registers,
with 3.17 ns of setup slack or more (closure run 8, extracted before any
ECO).

The line hangs on that shared net, not on the tree's logic driver, where
the global route stage's hold repair would put a delay cell in front of
the whole reset tree for the hold of the core reset's synchronizer into
``axil_clk`` (closure run 9's trials).

The chain after the root is made long enough that the latest lane would
come 0.25 ns, about two taps, ahead of the top's flops with its gate on
the root. The tree stage's estimate puts the lanes early against the
extraction, and with less room the ECO rounds move lane gates onto the
root itself, where no earlier tap is left (closure run 9's trials).

The tree stage works on placement estimates, and the routed top reads
differently (closure run 2: lane 2's registers 0.39 ns after lane 0's at
the slow corner, the top's flops -0.25 to +0.51 ns about their mean). The
three ECO rounds therefore balance ``clk`` again on the extraction that
each reads, before any repair, with moves whose effect the extracted
arrivals predict. The third round balances once more after the second
round's repairs, which load the tree after its balance (closure run 7b).
The moves are these:

* Each lane gate takes the tap on the delay chain at which the middle of
  the lane's register arrivals meets the mean of the top's flops. The
  lane's own registers spread over about 0.43 ns at the slow corner, so
  they fit the window of 0.25 ns about the aim only when their middle lands
  within about 0.03 ns of it; the middle, not the mean, is aimed at. The
  arrivals are timed flat in a child session on the round's netlist and
  extraction, each lane read as its netlist and extraction, and taken
  after the lane gate's output, whose arrival must agree with the round's
  own within 0.02 ns (``flow/top/lane_arrivals.tcl``), because the lane's
  view, whose ``clk`` pin carries the lane's clock input net as one lumped
  capacitance, reads the lane's clock driver about 0.03 ns slow (closure
  run 7c). A tap is about 0.11 ns. After the tap, one repeater on the
  lane's clock path between the gate and the lane's driver can take the
  size of ``sg13g2_buf_4``, ``_8`` or ``_16`` that brings the middle
  nearest the aim, each size tried in STA on the round's extraction and
  put back, where that gains more than 0.01 ns and no pin on the path gets
  a slower slew than the path's slowest before.

  A repeater sits between two long nets, which the router lays again after
  the trial that timed the resize on the old wires (closure run 8: the
  resized lanes came up to 0.044 ns off their prediction). So the tap is
  chosen together with the sizes of the gate's two trim buffers: every
  pair of ``sg13g2_buf_1`` to ``_16`` is tried in STA on the round's
  extraction for the change at the lane's ``clk`` pin and put back, and
  the tap and pair whose prediction lies nearest the aim are taken where
  they gain at least 0.005 ns. A pair spans about 0.06 ns, so a tap and a
  pair reach within about 0.03 ns of any point of the chain. The first
  two rounds still resize one repeater where the middle is then predicted
  more than 0.015 ns off, since the next round measures it again, and the
  third round resizes none. Flat timing then puts every lane's middle
  within 0.03 ns of the aim (closure run 9: -0.022 to +0.016 ns).
* A leaf net whose flops come more than 0.20 ns late loses its delay
  buffer, or its driver moves one or two levels up the tree where the net
  above has room under the fanout limit of eight. Where no level has room,
  the leaf is left and reported. A stronger leaf buffer would slow the
  wire that feeds it with its larger input (closure run 4: 0.17 ns later).
* A leaf net whose flops come more than 0.20 ns early (0.15 ns in the
  third round) gets an ``sg13g2_buf_4`` in front of them, where its latest
  flop stays inside the limit, and in the third round two where one would
  leave it 0.15 ns early (closure run 9's trials: one buffer left a leaf
  read at -0.378 ns outside the top's window).
* A unit clock gate whose flops all come after the aim, the latest more
  than 0.20 ns, moves its ``CLK`` pin one or two buffer levels up the tree
  (the gain of a level is the arrival step across its buffer), while its
  earliest flop stays within 0.20 ns of the aim and the new net keeps the
  fanout limit; its leaves are then left alone in that round.
* A buffer of the tree above the leaves (a ``clkbuf_*`` of the tree
  builder) whose every sink below is a top flop on ``clk``, and whose
  flops all come after the aim, the latest more than 0.20 ns, moves its
  input one or two levels up in the same way; the buffers with the most
  leaves below are taken first, and the leaves below a moved buffer are
  left alone in that round. This makes room where the leaves below one
  parent have none left for their own lifts (closure run 10: two late
  leaves found none and left the top's window).
* No move puts a load on a net that a clock gate drives, because a gate
  is an ``sg13g2_slgcp_1`` (closure run 7: two ``sg13g2_buf_16`` inputs on
  a gate's output slewed at 0.52 ns and put its 56 flops up to 0.77 ns
  late).

The prediction of a lift leaves out the wire to the new parent (closure
run 4: about 0.06 ns gained against 0.17 ns predicted).

.. figure:: ../runs/pictures/mud_clock_tree_13b.png

   The top's ``clk`` tree in closure run 13b, drawn by
   ``scripts/clock_tree_picture.py`` from the final DEF: root and delay
   chain (red), lane gates, repeaters and drivers (purple), tree buffers
   (blue), leaf delay buffers (cyan), unit gates (green), SRAM gates
   (orange). Flops sit 28 to 32 cells deep, the lanes' ``clk`` pins 14 and
   15.

Stage margins and layer RC
--------------------------

Each stage before routing keeps a setup and a hold margin for what the
later stages add before extraction. The margin table compares them with the
change of slack from the stage to the extracted routed database, before any
ECO, at the same endpoint and corner. It follows the worst endpoints of the
stage and the worst endpoints of extraction together, so a path that only
goes bad after the stage is counted, and it reports apart the endpoints
whose paths a later repair changed.

============= ========== ========= ==================================================
stage         setup (ns) hold (ns) what the margin covers
============= ========== ========= ==================================================
placement     0.60       0.60      ideal clocks: the core skew of up to 0.6 ns, and
                                   Steiner wires without their detours
clock tree    0.30       0.05      placement-estimated wires: detours and the
                                   repeaters that global route still adds
global route  0.20       0.05      the detailed route's detours and coupling, which
                                   the fitted layer RC leaves to within 10%
============= ========== ========= ==================================================

The hold margins after the tree are smaller because hold is repaired at
every stage from the clock tree on, and a path short of hold after the
tree moves only with the wires' error. Before the tree no stage repairs
hold, and a hold check with ideal clocks moves with the skew between its
two registers as a setup check does, so placement keeps the same 0.6 ns
for hold as for setup.

Each stage repairs to its own margin: setup to 0.60 ns at placement,
0.30 ns after the tree and 0.20 ns at global route, and hold to 0.05 ns
from the tree on, at both levels. The ECO rounds after routing repair to
0.05 ns. Each repair writes its cost to the stage's log as a line
``repair cost`` (cells, cell area, and power at the slow corner with the
timer's default activities, before and after). Where a stage cannot reach
its margin, the repair stops with RSZ-0062 and the stage goes on, and the
table shows the stage's own worst slack beside the margin. On closure
run 14 the repairs cost (area of cells added; the power deltas, at the
timer's default activities, are below 0.1 mW but for the lane's global
route, +3.5 mW):

========= ============ =============== ============== =====================
level     stage        check, margin   reached (ns)   cost
========= ============ =============== ============== =====================
mud_lane  placement    setup, 0.60     +0.28          +9 cells, +169 um2
mud_lane  clock tree   setup, 0.30     +0.32          +5 cells, +71 um2
mud_lane  clock tree   hold, 0.05      +0.05          +386 cells, +6,303 um2
mud_lane  global route setup, 0.20     +0.12          +278 cells, +3,926 um2
mud_lane  global route hold, 0.05      +0.03          +48 cells, +784 um2
mud       placement    setup, 0.60     +0.38          +3 cells, +47 um2
mud       clock tree   setup, 0.30     -0.00          +3 cells, +36 um2
mud       clock tree   hold, 0.05      -1.19          +499 cells, +8,149 um2
mud       global route setup, 0.20     -0.02          +68 cells, +995 um2
mud       global route hold, 0.05      -0.17          +110 cells, +1,796 um2
========= ============ =============== ============== =====================

The reached figures are the stages' own reports, timed with the scan
controls held at zero after the repairs, which run with them free. With
them free the top's setup repair reached +0.26 ns after the tree (one
endpoint, ``u_lane_3/rst_n``, left under the margin) and +0.21 ns at
global route, and the hold repair that follows spends setup down to its
0.05 ns guard. The top's hold misses left after the tree (-1.20 ns at
``s_axil_rdata[6]_reg/SCD``) and after global route (-0.17 ns at
``s_axil_rdata[12]_reg/D``) are closed by the ECO rounds (+0.031 ns at
sign-off).

The margins rest on the steps of closure runs 10 to 13, the four full
runs since the layer table was fitted with resistance. The worst and mean
step over the 100 worst endpoints of each stage and of extraction, in ns
(the lane's figures of closure run 12 repeat those of closure run 11):

========= ===== ===== ====== ================================== ==================================
level     check stage corner worst step, runs 10 / 11 / 12 / 13 mean step, runs 10 / 11 / 12 / 13
========= ===== ===== ====== ================================== ==================================
mud_lane  setup place slow   -1.288 / -2.269 / -2.269 / -0.742  -0.363 / -0.398 / -0.398 / -0.324
mud_lane  setup cts   slow   -1.120 / -0.428 / -0.428 / -0.605  -0.207 / -0.092 / -0.092 / -0.211
mud_lane  setup grt   slow   -0.893 / -0.212 / -0.212 / -0.224  +0.235 / +0.349 / +0.349 / +0.370
mud_lane  hold  cts   fast   -0.143 / -0.186 / -0.186 / -0.114  +0.124 / +0.141 / +0.141 / +0.123
mud_lane  hold  grt   fast   -0.142 / -0.096 / -0.096 / -0.172  +0.011 / -0.023 / -0.023 / -0.015
mud_lane  hold  cts   slow   -0.192 / -0.244 / -0.244 / -0.191  +0.029 / -0.008 / -0.008 / +0.001
mud_lane  hold  grt   slow   -0.219 / -0.223 / -0.223 / -0.241  -0.039 / -0.053 / -0.053 / -0.085
mud       setup place slow   -1.770 / -1.328 / -1.672 / -1.130  -0.895 / -0.095 / -0.136 / +0.094
mud       setup cts   slow   -0.762 / -0.928 / -1.272 / -0.724  +0.119 / -0.156 / -0.086 / -0.107
mud       setup grt   slow   -0.742 / -0.735 / -0.818 / -0.755  -0.002 / -0.046 / +0.014 / -0.004
mud       hold  place slow   -0.672 / -0.714 / -0.724 / -0.774  +0.362 / +0.306 / +0.274 / +0.316
mud       hold  cts   fast   -0.133 / -0.078 / -0.111 / -0.127  +0.080 / +0.059 / +0.047 / +0.054
mud       hold  grt   fast   -0.189 / -0.064 / -0.198 / -0.107  +0.035 / -0.002 / -0.015 / +0.002
mud       hold  cts   slow   -0.211 / -0.251 / -0.341 / -0.408  +0.015 / -0.011 / -0.037 / -0.055
mud       hold  grt   slow   -0.077 / -0.134 / -0.219 / -0.293  +0.049 / +0.001 / -0.019 / -0.029
========= ===== ===== ====== ================================== ==================================

The mean steps of closure runs 11 to 13 lie inside every margin but two
hold steps of closure run 13, the lane's at global route (-0.085 ns) and
the top's after the tree (-0.055 ns). The worst steps miss at every stage
of the slow corner, and after the tree for hold at the fast corner. Each
traced worst setup step is one path, on which a weak driver's long net
extracts 30 to 80% over its estimate (closure runs 10 to 13), and the
hold steps after the tree come from the tree stage's estimate of its own
branches. A margin wide enough for such a path would put most endpoints
of a stage under it, so the margins stay where the mean step and the
fitted table's 10% on a path's wires put them, and the worst paths are
met at their causes: the drive rules below, the leaf span of the trees,
and the ECO rounds.

Closure run 14, the first with each stage repairing to its margin, the
lane's leaf span and the top's long-wire rule, brought the top's setup
steps at the slow corner to -0.046 ns at placement and -0.129 ns after
the tree, both inside their margins (closure run 13: -1.130 and
-0.724 ns), and -0.327 ns at global route (-0.755 ns), and the lane's to
-0.649, -0.512 and -0.124 ns (-0.742, -0.605 and -0.224 ns). The hold
steps after the tree stayed at -0.11 to -0.34 ns at both levels, and the
top's placement hold step at -0.809 ns (``runs/margins/closure_run_14.txt``).

The tree stage's placement estimate of its own branches errs per branch
by more than the 0.05 ns hold margin after the tree. A path from a lane
engine's register to an ungated one loses about 0.17 ns of hold from the
tree stage to extraction, and the top's bank inputs up to 0.2 ns
(closure run 12). A larger margin is no cure, because at 0.25 ns 9,008 of
the lane's 14,790 hold endpoints would lie under it at the tree stage
(closure run 12).

At the top every hold repair keeps the same 0.05 ns of setup that the
stage's setup repair aims for (``-setup_margin 0.05``), because without
it the repair may spend a path's setup slack down to zero at the stage's
own estimate (closure run 5).

The second round's setup repair can stop with RSZ-0074, where the resizer
fails to build a net's tree from its global route (closure run 13). Where
RSZ-0074 is the only error, the round runs the repair again with
``-skip_buffering``, and where that stops with RSZ-0074 too it leaves
setup to the third round and says so in its log. Any other error stops
the round.

The top's third ECO round, which runs no repair command, then mends setup
on the second round's extraction. A session with the slow corner alone
(``flow/top/setup_list.tcl``) lists the endpoints under 0.05 ns of setup;
with the three corners in one session the capture clock of a path into
``axil_clk`` takes the fast corner's delays and reads up to 1.75 ns short.
On the worst path to each listed endpoint, a cell of drive 1 or 2 whose
stage takes more than 0.25 ns, or that drives more than 20 fF per unit of
drive, is sized up one step; registers, clock gates, delay cells, lanes and
SRAMs are left alone, and the hold step that follows sees any endpoint
that a stronger driver brought under its hold margin. The figures are
held in the margin table's script, which names them in its report.

The worst path to a listed endpoint is taken over every path group,
because the first group's path to a lane's ``rst_n`` is the one from the
``rst_n`` port under its ``max_delay`` (closure run 9's trials). Where an
endpoint is still under the margin after the sizing, a buffer on its worst
path that stands within 30 um of an earlier driver of the same signal on
that path, with only buffers between them, takes its input from the
earliest such driver, where the endpoint gains at least 0.1 ns, and any
buffer left without load is removed. This cuts the detours that design repair lays
in the core reset's tree (closure run 9's trials: four buffers, 1.66 ns,
out and back to a driver 4 um beside the first).

With ideal clocks the timer clocks a lane's registers at its ``clk`` pin
less the view's longest clock tree path, so at placement the lanes' ports
read against their latest register, while the tree aims the middle of
the view's shortest and longest path at the top's registers. The top's
placement stage, and the margin table's session of it, therefore give
each lane ``clk`` pin half the difference of the two paths as ideal
latency (``flow/top/lane_latency.tcl``), from the view at the slow corner
as the tree takes it: 0.472 ns with closure run 9's final view (1.201 and
2.144 ns). Placement is driven by wire length, so this moves the stage's
report and the margin table, not the placement. What it leaves of the
top's placement hold step is the input port's budget, which follows the
top registers' mean arrival once the tree is built and the ideal edge
before (closure run 9).

The tree stage hangs each clock gate of the top's units, and each stream
FIFO entry gate, at the tap where its own flops meet its clock's aim, so
once the tree is built the gate's clock pin comes ahead of the aim by the
delay of the gate and the tree below it, and its enable has that much less
time than ideal clocks give it. The top's placement stage, and the margin
table's placement session, therefore give each such gate's clock pin minus
that delay as ideal latency and its flops' clock pins zero
(``flow/gate_latency.tcl``). The delay below a gate of *n* flops is
planned as *a* + *b* log8 *n*, fitted on closure run 11's tree stage timed
with placement parasitics: *a* = -0.13 ns and *b* = 0.485 ns at the slow
corner (0.59 ns for the stream FIFO's gates of 22 flops, 0.72 to 1.21 ns
for gates of 56 to 64 flops, 1.24 ns for the adder tree's 356), and
-0.047 and 0.20 ns at the fast corner. The stage's report reads the slow
values. Lane gates, bank gates and the ``axil_clk`` gate, which sources a
generated clock, stay at the ideal edge. The timer took the zero latency
of a gate's flops only when it was given one pin at a time: given the
adder tree gate's 357 sink pins in one command, it left
``u_adder_tree.slot[1]_reg/CLK`` at the gate's -1.24 ns.

The lane's tree stage hangs each engine's gate the same way, at the tap
where its 2,625 flops meet the aim. The lane's placement stage, and the
margin table's session of it, therefore take the same planned gate
latency, 1.707 ns at the slow corner and 0.710 ns at the fast corner,
which lies between the two engine gates' delays at the lane's tree stage
(closure run 12: 1.593 and 1.872 ns at the slow corner). Its two bank
gates, whose sink is a bank, stay at the ideal edge.

The top's tree stage moves the stream FIFO's entry gates to the stream
root, which stretches the last net of each enable (closure run 11:
0.073 pF against 0.016 pF at placement). The tree stage therefore applies
the drive rule below once more after the gates are hung, before its
repair.

The top's placement and global-route repair put repeaters on every wire
over 600 um (``repair_design -max_wire_length 600``). A gate that drives
a long bus wire alone has a delay that follows the whole wire's error,
and a repeater cuts the wire that the error acts on (closure run 9: two
gates that each drove about 900 um of spine bus read a third more
capacitance extracted than estimated).

At both levels, placement and global route then size every logic gate of
drive 1 whose net spans at least 100 um (the half perimeter of its pins,
about 20 fF of wire) up to drive 2 (``flow/drive_rule.tcl``), on global
route after setup repair and before hold repair; the top's tree stage
does the same once its gates are hung. The lane's Metal5 table is right
on average (+0.5%) but 22% off per net on average (closure run 10), and a
weak driver's delay takes all of its one net's error. Drive 2 halves the
resistance that the error acts on. Registers, clock gates, delay cells,
hold repair's buffers and fixed cells are left alone.

A gate with no drive-2 cell in the kit (``a221oi``, ``a22oi``, ``nand3``,
``nand3b``, ``nand4``, ``o21ai``, ``mux4``, ``xor2``, ``xnor2``) gets an
``sg13g2_buf_2`` beside it at the placement of both levels
(``insert_buffer`` at the gate's location, legalized with the rest). The
buffer takes over the whole net, so the gate drives a few femtofarads and
the wire's error acts on drive 2 (closure run 12: such a gate lay on the
top's worst path at every stage, with 0.172 pF extracted). The tree and
global-route stages, which legalize only what their repairs add, size
drive-1 gates alone and count such gates in their logs.

At the top, placement, the tree and global route also size every gate or
buffer below drive 4 whose net spans at least 300 um to drive 4 where the
kit has that cell, and give a hold repair cell whose net spans at least
200 um an ``sg13g2_buf_4`` beside it that drives the wire, so that the
cell keeps its delay. On closure run 13 the top's worst setup step from
placement to extraction (-1.130 ns at ``u_adder_tree.record_q[3]_reg/D``)
lay on six nets of 300 to 655 um, extracted 12 to 49% over the estimate,
whose drive-1 and drive-2 drivers took 0.42 of the 0.81 ns that the data
path lost, and the worst step from global route (-0.755 ns at
``u_axil_regs.ack_rdata[28]_reg/D``) on a hold delay cell that drove
600 um (+0.28 ns). The clock arrivals and the lane views on those paths
moved by less than 0.1 ns from the tree on, no net changed layer between
global and detailed route, no antenna diode lay on them, and the routed
wires ran 1 to 5% over their Steiner length.

The drive rule leaves the clock network alone, every net traced back from
a register's, gate's, bank's or lane's clock pin through buffers,
inverters and gates (1,104 nets on closure run 11's tree database), since
the tree's inserted buffers do not all carry the ``CLOCK`` signal type.

The top's global route gives the router 50 rounds to clear overflow, as
the lane's does (closure run 11: one Metal5 gcell at bank 3's pin edge
still over after 30 rounds, cleared in the 46th).

Placement, the clock tree and global route estimate wires with a table of
layer resistance and capacitance fitted on this block's own extraction, one
value a level, layer and corner (``set_layer_rc -corner``, each line led by
its level), and every stage of a level reads that level's lines. The kit
holds one nominal extraction model. The flow extracts each layout once and
writes each corner's SPEF with its capacitance unit scaled to 1.12 of
nominal at the slow and 0.88 at the fast corner, resistance unchanged, as
sign-off scales the same rules. The table follows the same scale, so one
fit serves every corner. Resistance, which extraction leaves at nominal,
is fitted once per level and layer and holds at every corner (see
Resistance below).

rc-fit compares each level's global-route estimate with its extraction over
the nets of more than 100 um of routed wire. A net counts on the layer that
holds most of its estimated wire, because only that layer's value moves its
estimate. A net whose pins differ between the two databases was rebuilt by
the ECO and is left out, as the margin table reports repaired paths apart.
Each report also gives, for the nets of each layer, the estimated wire on
every layer per fF of extraction. The estimate is linear in the layer
values, so ``scripts/layer_rc_fit.py`` solves each level's values from
these figures for a mean error of zero on every layer. Metal1 at the top
carries no estimated wire, because the top routes from Metal2, and takes
the lane's value. The fit holds when the mean estimate is within 10% of
extraction on every layer at every corner of the next routed run.

The table holds one set of values per level, because the top's Metal5
buses between the lanes and the stores, laid side by side, extract at
0.191 fF/um against 0.135 fF/um in the lane (closure run 4). Metal1 is
fitted like the other layers, because the kit's correlated value put the
lane's long Metal1 nets at a third of their extracted capacitance (closure
run 4). Metal2 comes out below the other layers, because the estimate
holds 1.54 (lane) and 1.24 (top) times the Metal2 wire of the global-route
guides, which we take to be the pins' access (closure run 4).

A layer that the measured table lacks starts from the technology LEF's
value. The LEF's one value does not scale by corner as extraction does, so
the layer gets a line per corner like the others (closure run 7). The lane
routes up to Metal5 only, and its TopMetal1 line, the top's value, enters
no estimate.

Resistance
~~~~~~~~~~

The table fits resistance as well as capacitance, because the platform's
resistance put the top's Metal2 and Metal3 at 2.54 and 1.54 Ohm/um
against about 0.75 and 0.80 Ohm/um extracted, an error that a capacitance
fit alone hides from rc-fit and leaves in the timing (closure run 8).

rc-fit reads each net's resistance as well, the sum of its resistors
in each SPEF, and reports the mean error per layer against the same 10%,
with an ``rwire`` table: for the nets of each layer, the mean estimated
wire on each layer per kOhm of extraction. The estimate of a net's
resistance is its wire on each layer times that layer's value plus its
vias, so ``scripts/layer_rc_fit.py`` solves each level's layer values for
a mean error of zero on every layer, and keeps the vias' share at what the
report measured. The placement estimate has no vias and one value for
signal and one for clock wire: each is the kind's extracted resistance
over its estimated wire, over the long nets that the routed DEF marks as
signal or clock.

The present table is fitted on closure run 10's reports
(``runs/rc_fit/closure_run_10``). A layer with fewer than 20 nets over
100 um is not fitted and keeps the measured table's value, because one net
moves the fit far (closure run 10: 0.034 fF/um for TopMetal1 from its one
net, against 0.129 fF/um on closure run 9). ``scripts/layer_rc_fit.py``
takes a TopMetal1 resistance that too few nets fit from the extraction
rules at the technology LEF's width (``--rcx-rules``): 0.011 Ohm/um at the
1.64 um that the router draws, against 0.47 Ohm/um measured on one net
with its vias (closure run 9).

TopMetal1 capacitance
~~~~~~~~~~~~~~~~~~~~~

TopMetal1 capacitance comes from the extraction rules as well, because too
few nets fit it and the measured value came from a single net. A row of the
rules gives the coupling and the fringe capacitance of one side of a wire at
a spacing to its neighbour, over or under a given layer, and the extraction
interpolates between rows. At the top a TopMetal1 wire runs between power
stripes of 2.2 um, one every 37.8 um, and crosses TopMetal2 straps of 6.0
um, one every 37.8 um. ``scripts/layer_rc_fit.py`` takes the rules' value
for a wire at the LEF width of 1.64 um with no other neighbour on its
layer, averaged over the positions between two stripes, over no lower plane
(the ``OVER 0`` table) and under a strap (``UNDER 7``) for 16% of its
length. That gives 0.097 fF/um at nominal, against 0.083 fF/um for a wire
with nothing near it and 0.129 fF/um in the measured table. The lane takes
the same value, which enters no estimate there.

This is the most open wire that the top lays on the layer. A signal wire
on the next free track, 2.92 um away, adds about a third, and a plane of
crossing wires below adds more, so long TopMetal1 nets laid side by side
will read above their estimate.

No net on TopMetal1 carries a non-default rule in closure run 13b, the lane
clock repeater nets included. The global-route estimate applies a net's
non-default rule to its resistance alone, and ``set_layer_rc`` holds one
capacitance a layer, so clock and signal nets share the value. The CTS
rule's spacing of 3.28 um would give 0.093 fF/um. The clock wire line
(``set_wire_rc -clock``) serves only the placement estimate of all clock
wire, of which TopMetal1 holds under 1% (0.5% in closure run 13b), and it
keeps its fitted value.

Modes and test
--------------

Modes are ``func`` and ``shift`` (scan shift at 25 MHz on ``clk`` and
``stream_clk``). Every flop is a scan flop. ``test_mode`` opens every clock
gate and bypasses the reset synchronizers. There are 19 chains, each inside
one clock domain: four in each lane (``scan_in[4l+3:4l]`` for lane ``l``),
two in the top's core domain (``scan_in[17:16]``) and one in the stream
domain (``scan_in[18]``). No chain ends on the first stage of a
synchronizer.

Floorplan
---------

The floorplan follows the data flow: samples enter on the west, sums and
broadcasts meet at the centre, and decisions leave on the east.

Lane
~~~~

The lane is a rectangle of 2,000 x 1,300 um (1.54:1), set at RTL freeze. The
two soft-symbol banks lie end to end along the outer long edge, with pins
facing inward, and each engine is placed under its own bank. The combiner
and every exchange, configuration and clock pin sit at the inner corner that
faces the centre of the block. The lane is drawn with its outer long edge to
the south and its inner corner at the north-east, and the top places the
four copies as R0 (south-west), MY (south-east), MX (north-west) and R180
(north-east).

The outline is derived from the utilization target of 52% at RTL freeze:

* Two banks take 2 x 784.48 x 191.34 um, or 0.300 mm2.
* The trial lane had 1.00 mm2 of placed cells, and we allowed about 5% for
  the clock tree, hold cells and repair, so about 1.06 mm2 when routed.
* (1.06 + 0.30) / 0.52 = 2.6 mm2. The long edge must stay at least
  1,590 um for the two banks (1,569 um end to end), and the pins need a
  short inner edge, so we kept near 1.5:1. The die is 4,167 sites by 344
  rows (2,000.16 x 1,300.32 um) and the core is inset by ten sites and one
  row on each side (1,990.56 x 1,292.76 um).
* The routed lane has 1.063 mm2 of cells and fills 53.0% of the core
  (run ``mud_lane_eco_1``).

The trial outline of 1,600 x 1,000 um, drawn from the plan's estimate of
0.53 mm2 of cells, was filled to 82% by the trial netlist (run
``mud_lane_cts_1``).

Block
~~~~~

The block is 4,600.32 x 3,129.84 um (1.47:1), derived from the lane
outline.

* Width: two lanes of 2,000 um and an arm of 590 um between them.
* Height: two lanes of 1,300 um and a band of 520 um between the upper
  and lower pairs.
* The band holds the record store as a strip of four banks along its north
  side (pins south), the residual buffer as a strip of three along its south
  side (pins north), and a spine of standard cells about 120 um high between
  them (2 x 191.34 + 120 = 503 um, with the rest as halo).
* The strips leave a gap at the centre, the hub, which holds the adder
  tree and the broadcast registers. The two banks of a pair stand 3.84 um
  apart (eight sites, twice the row halo, so no row is left between them),
  which clears the kit's n-well spacing of 1.66 um (NW.b1) between the
  macros' wells. With 2,000 um lanes the gap between the two pairs of banks
  is 1,444.32 um.
* The upper arm holds the AXI4-Lite slave, the sequencer, the reset logic
  and the lane clock gates beside the ``clk`` pin. The lower arm holds the
  decision read-out with its whole product logic. The decision output pins
  sit at the east end of the spine.
* The stream input, its FIFO and the record write registers stand at the
  hub's west end, just past the mouth of the spine, and only the 34 sample
  wires run the length of the west spine. The plan put them at the west
  end of the spine; there the FIFO's own wiring met the buses of the four
  west banks, which all leave the spine at its mouth, and a trial global
  route of the placed top overflowed 884 gcells. With the FIFO in the hub
  the same trial overflowed 5 (run ``mud_place_3``).
* Each bank's read data is registered in front of its pins, in the five
  rows along the strip, and the hub holds the multiplexers after them.
* A channel between a lane and its neighbour that holds no top cells is at
  most 30 um.

Pins are placed by interface: the sample stream, ``stream_clk`` and
``stream_rst_n`` on the west edge, the decision stream on the east edge,
and AXI4-Lite, ``clk``, the other resets and scan on the north edge.

Layers and power
~~~~~~~~~~~~~~~~

Lanes route signals on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with power pins on TopMetal1. The top routes signals up to
TopMetal1 and owns TopMetal2 for power, joining the lanes' TopMetal1 pins
from TopMetal2. SRAM supply pins run upright on Metal4 and are crossed by
Metal5 stripes at both levels. The 2% static IR-drop limit per rail is
shared between the levels because their drops add: 1.2% inside a lane and
0.8% in the top, from the block's TopMetal2 pins to the lane pins.

The sum and broadcast buses cross channels flanked by SRAM strips, where
only Metal5 and TopMetal1 pass over the macros. We keep those buses in the
hub gap and the arms, on Metal3 to Metal5 with repeaters.

RTL freeze
----------

The RTL is frozen at commit b634524. The last changes before it came from
the first full pass:

* ``m_axis_tlast`` is reset, because the four-state reset simulation found
  it unknown after reset (``make reset-x``).
* The decision read-out forms its 16 x 16 product in two cycles, because
  the one-cycle product missed the period by 1.69 ns at the top's first
  placement on the 2,000 x 1,300 um lane.
* The adder tree clears ``level2_valid`` and ``sum_ready`` at every pass
  start, because the lane's gate-level bench from a random start found a
  spurious residual in record 0.

The changes after the freeze below were rebuilt from RTL through the normal
flow, and each has a reason from a report, a review or a failing test:

* Every core-domain clock gate except the ``axil_clk`` gate is open while
  the synchronized core reset is asserted, in the same way as
  ``test_mode`` opens it. This covers the four lane gates, the other gates of
  the top, and the engine and SRAM gates in the lane. A register that is
  reset asynchronously then also sees clock edges during reset, so it
  leaves reset defined from any start state. The reason is the top's
  gate-level run from the sign-off tool's random start ``seed2``
  (``mud_top_signoff_1``): there the core reset synchronizer's output was
  low from time zero and never fell, the lane clocks were gated off, and
  lane 1 kept a random pass state. The ``axil_clk`` gate keeps its toggle
  enable, which has no reset, so ``axil_clk`` stays at 57.6 MHz through a
  core reset. Opened, it would run the AXI4-Lite slave at 115.2 MHz and
  take a held request twice. Each SRAM's ``A_MEN`` is held inactive in
  reset, so the open SRAM clocks do nothing. Reset is not idle, so the idle
  figure is unchanged.
* The sum that forms ``entry_phase`` in ``mud_user_params`` is written with
  casts instead of concatenations, because Icarus 13 could not elaborate
  the concatenations indexed by the loop variable and the four-state reset
  simulation had to read a rewritten copy. An equivalence run between the
  two versions of the module (Yosys ``equiv_make``, ``equiv_simple -seq 2``,
  ``equiv_induct``) proved all 1,460 compared signals equal.
* The add-back alignment check in ``mud_combiner`` is evaluated only while
  the core reset is released, as every other check in the RTL is. The
  reason is the top's gate-level run from the sign-off tool's random start
  ``seed2`` on closure run 4 (``mud_top_signoff_6``), where the check fired
  on lane 1's random pass state before the first core edge cleared it. It
  is a simulation check only, so no logic changed. Synthesis still gives
  another netlist of the same function (closure run 5: 56,498 lane cells
  against 56,361), because any change of the RTL text reorders the
  mapper's work.

The committed RTL in ``rtl/`` now stays as it is, and a later change to the
top comes as an ECO on the routed top. The one such change is the
reset-crossing ECO. It is kept as ``eco/reset_crossings.patch``, which
``make eco-source`` applies to a copy of ``rtl/`` and ``tb/`` under
``build/eco/src``. A logic ECO carries the copy's netlist into the routed
top, which keeps its ports, pins and outline, and ``signoff/mud_eco.toml``
signs it off. The delivered top is the ECO'd one, and the documents describe
it. The ECO changes ``mud_stream_fifo``, ``mud_stream_in`` and
``mud_axil_regs``:

* The stream FIFO's entry gates stay shut in the stream reset, and its
  write pointer is cleared through a two-stage synchronizer of the stream
  reset or clear. A last entry held in the first cycle of a stream clear
  completes its buffer and is not counted as a cut.
* The AXI4-Lite channel takes the request and its acknowledgement from the
  second and third stages of their synchronizers, and the response data are
  not reset. The slave's view of the core reset stays on ``axil_clk`` as
  committed, because a view on ``clk`` failed setup into the slave's logic
  on closure run 15 (-0.48 ns at the slow corner).
* ``s_axis_tready`` is cleared asynchronously by the stream reset alone,
  and follows the core reset through the stream side's synchronizer.

The reasons are cases S1 and S2 of the design review and the tests that
fail on the committed RTL: the bench runs ``test=stream_reset``,
``test=drop_boundary`` and ``test=write_reset``, the bench's check that
``s_axis_tready`` moves only on ``stream_clk`` edges, and
``make crossing-x``.

The lane's planned size is corrected after first synthesis. An engine
needs 16 multipliers to keep one user-sample a cycle, and ``ENGINES`` is at
its lowest accepted value, so the lane is about 56,500 cells (56,432 by the
sign-off count at ``mud_lane_signoff_2``) and the block about 235,000,
against the requirement's estimate of 79,000. The sign-off limit on the
lane's size is twice the corrected figure, as the top's is twice its own.
Function is neither cut nor padded to move the count. Sharing multipliers
between the two passes is left for area recovery after the first release.
The frozen outlines are goals on the die area: the lane at most
2,601,000 um2 and the block at most 14,399,000 um2.
