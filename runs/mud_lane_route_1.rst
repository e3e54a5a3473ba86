Lane at the frozen outline, placement to routed ECO
===================================================

The lane RTL of ada97aa was taken through the whole flow in the outline set
for RTL freeze, 2,000 x 1,300 um (die 4,167 sites by 344 rows). The runs are
``mud_lane_place_8``, ``mud_lane_cts_2`` and ``_3``, ``mud_lane_grt_2``,
``mud_lane_drt_1``, ``mud_lane_signoff_1`` and ``mud_lane_eco_1`` in
runs.csv. Stage timing is at the slow corner with 5% OCV. Every stage ran
through make with 8 threads.

Outline
-------

The trial outline of 1,600 x 1,000 um was filled to 82%. The new core of
1,990.6 x 1,292.8 um is sized so that the routed cells and both banks come
near 52%. After the ECO the flow reports 53% (cells over the core, fill
aside).

Placement and clock tree
------------------------

Placement in the larger core read WNS -0.57 ns, against -0.11 ns in the
trial outline, because the density target of 0.60 spreads the engines over
longer wires. The worst path ended in a ``sg13g2_nor2_1`` driving 0.07 pF
into ``scaled_i[12]_reg``.

The first clock tree run read WNS -1.15 ns after repair, with ``dec_valid``
the worst endpoint. The SDC had been read before the tree existed, so its
port budgets counted from an ideal clock while the lane registers were
clocked 2.98 ns late. The stage now reads the SDC again once the tree is
built (``set ::clock_tree_built 1``). The same change cleared the stage's
own endpoint check, which had reported both banks' ``A_CLK`` unclocked::

   mean register clock arrival 2.977 ns over 6730 pins
   g_engine\[0\]...u_sram on clknet_3_5_0_..., bank clock 2.843 ns, 0.134 ns ahead of the registers
   g_engine\[1\]...u_sram on clknet_4_8_0_..., bank clock 2.733 ns, 0.244 ns ahead of the registers
   [INFO RSZ-0032] Inserted 154 hold buffers.
   hold cells added in front of the banks: 234

The worst hold at an SRAM input at the slow corner went from -0.71 ns
before repair to +0.06 ns (``build/mud_lane/cts/reports/sram_hold.rpt``,
review item R7).

Global and detailed route
-------------------------

Global route reads setup 0.74 ns worse than the tree stage (-0.742 ns before
repair). The stage now repairs on routed estimates and routes the touched
nets again, which gave WNS -0.02 ns with no overflow::

   Metal2          203087        111308           54.81%             0 /  0 /  0
   Metal3          357002        159806           44.76%             0 /  0 /  0
   Total          1799712        383296           21.30%             0 /  0 /  0

Detailed route placed 122,280 fill cells first and took 70.4 minutes with
two antenna rounds. It ended with 0 DRC markers, 0 antenna nets and 0
unrouted nets.

First sign-off run
------------------

``signoff run signoff/mud_lane.toml`` on the routed lane passed lock,
design, placement, bench, structure, coverage, grid, antenna, macros,
crossings, equiv, parasitics, corners, exceptions, constrained, clocks,
sdc, routing, mutants, rtl, lvs, power and ir. Setup passed at every
corner (slow +0.75 ns). It was stopped during drc, after 40 minutes in the
deck, to make way for the ECO. These failed:

* slack: hold at the slow corner -0.141 ns at ``sram_address[3]_reg`` to
  bank 0 ``A_ADDR[3]`` (23 endpoints), and -0.025 ns at the fast corner from
  ``cfg_field[0]`` (29 endpoints).
* electrical: bank 0 ``A_CLK`` slew 0.660 ns (limit 0.595), bank 0
  ``A_DOUT[27]`` 68.27 fF (limit 64), and 73 ports with no buffer.
* gatesim: the bench on the lane netlist fails from random start 1 (20 word
  mismatches in record 0, users 0 and 1), on both the synthesized and the
  final netlist. It passes from all ones and from starts 2 and 3. This is
  a functional fault of the RTL and is listed in signoff/pending.
* size: 56,432 cells against 51,000 (listed).

The bank 0 clock gate had been placed 350 um from its bank's clock pin,
beside the tree's tap.

ECO
---

``make lane-eco`` extracts the routed lane in a session of its own and
mends the database: it moves both bank clock gates to just above their
clock pins, buffers every port (72 inputs, 112 outputs), repairs slew and
capacitance (2 buffers) and hold on the extracted parasitics (39 hold
buffers), and routes the 610 touched nets again. The route took 28.5
minutes with one antenna round and ended clean.

Sign-off on the ECO database
----------------------------

The second run (``mud_lane_signoff_2``, whole, 59 minutes of it in drc)
ended ``SIGNOFF FAIL``: 26 checks passed, gatesim and record failed, and
size is open. Slack and electrical now pass at every corner, and drc, lvs,
routing, antenna, power and ir pass::

   PASS  electrical   19 of 19 items passed, 288 s
   PASS  slack        42 of 42 items passed, 300 s
   PASS  lvs          10 of 10 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 3534 s
   figures: ... setup_slack_ns=0.16916 hold_slack_ns=0.022795 power_mw=73.723 ...

The record check failed because ``runs/signoff.csv`` did not exist yet.
gatesim failed from random start 1 as before. Its cause lies in the top
RTL, which the lane's bench simulates around the lane netlist: the adder
tree's ``level2_valid`` kept its power-up value, because in that start the
core reset synchronizer begins low, so ``core_rst_n`` never falls, and the
tree's gated clock does not run during reset. One spurious residual at the
first pass start moved every residual of record 0's first pass by one
sample. Real silicon is not affected, since the reset is asynchronous. The
tree now also clears ``level2_valid`` and ``sum_ready`` at the pass start
(b634524). With that RTL the lane's gatesim passed 10 of 10 on the
synthesized and final netlists in a separate ``--only gatesim`` run.

The lane's own RTL has the same exposure. With the whole design in RTL from
random starts, 12 of 40 seeds still stop on ``mud_combiner`` alignment
assertions, some while the reset is on. No sign-off check runs the lane as
RTL from a random start, so this is listed as a weakness, not fixed.

=================== ============ ========== ========== ============ ==============
figure              place_8      cts_3      grt_2      drt_1        eco_1
=================== ============ ========== ========== ============ ==============
setup WNS (ns)      -0.57        0.00       -0.02      +0.75 (so)   +0.169 (so)
setup TNS (ns)      -13.02       0.00       -0.03      0.00         0.00
hold WNS (ns)       -0.64 ideal  +0.05      +0.05      -0.141 (so)  +0.023 (so)
overflow            not run      not run    0          0            0
DRC markers         not run      not run    not run    0            0 (drc PASS)
design area (um2)   1,305,063    1,355,102  1,360,573  1,360,573    1,362,800
=================== ============ ========== ========== ============ ==============

Figures marked (so) are sign-off's, on its own extraction at all corners.
The ECO stage takes its SPEF from ``build/mud_lane/drt/spef``, and a second
extraction of the same database gave SPEF files that differ in their bytes,
so make would redo the ECO after an extraction is repeated. The three
corners' files differed only in their ``*DATE`` line, and the extraction
now writes a fixed one (bbcbc2b). The ECO that make then redid wrote a
database of the same bytes as before, so the final stage and the GDS were
not redone.

Third sign-off run
------------------

``mud_lane_signoff_3`` ran the whole check set with ``--record`` on the same
lane database, with the top RTL of b634524 around the lane netlist in the
bench. It ended ``SIGNOFF FAIL`` with 26 checks passed and size open. The
gatesim runs all passed, and the one failed item was the pending row for
gatesim, which had nothing left to cover::

   FAIL  gatesim      10 of 11 items passed, 1087 s
           fail pending/*: nothing fails under the pending row mud_lane:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 3496 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The row was removed in 036c126, so the lane stands at ``SIGNOFF OPEN`` by
this run's results, with size as its only open item; a whole run after the
removal was not made. ``runs/signoff.csv`` is written by
``signoff run signoff/mud_lane.toml --record`` and committed as it came.

Fourth sign-off run
-------------------

``mud_lane_signoff_4`` ran the whole check set with ``--record`` on the same
final database and GDS, after the pending row for gatesim was removed. It
ended ``SIGNOFF OPEN``, with size the only open item, in about 62 minutes
(drc 3,193 s of it)::

   OPEN  size         1 of 2 items passed, 17 s
           fail cells: 56432 cells (at most 51000), buffers and ties aside; 34000 planned
   PASS  electrical   19 of 19 items passed, 170 s
   PASS  slack        42 of 42 items passed, 178 s
   PASS  gatesim      10 of 10 items passed, 642 s
   PASS  lvs          10 of 10 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 3193 s
   SIGNOFF OPEN mud_lane (not signed off): 27 passed; open: size; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures it wrote to ``runs/signoff.csv`` equal those of the third run
(setup +0.169 ns, hold +0.023 ns, 73.7 mW), so the file did not change.
