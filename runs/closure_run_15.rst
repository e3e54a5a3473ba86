Closure run 15: the release design from a clean build, and the reset-crossing ECO on it
========================================================================================

``RECORD=1 RELEASE=1 make signoff`` was started on an empty build at
19:26:58 UTC on 2026-12-26 (15 cores, 47 GB) at commit 8524be7, in a fresh
clone with no resumption. It carries the fix of closure run 14b (tree
buffers sized to ``sg13g2_buf_16`` where their net reaches a flop more
than 300 um away) into a clean run. The reset-crossing ECO was then run on
a copy of its build (section The reset-crossing ECO).

Steps
-----

From ``build/full_run/steps.txt``, 9,604 s of wall time in all:

============================================= ========== ======
step                                          wall time  result
============================================= ========== ======
top synthesis                                 6 s        pass
lane synthesis to its tree and plan views     766 s      pass
top floorplan to detailed route (plan views)  2,364 s    pass
lane global route to final views              2,601 s    pass
top ECO rounds, final stage and views         1,563 s    pass
lane sign-off (``-j 8``, ``--record``)        1,847 s    PASS
top sign-off (``-j 8``, ``--record``)         1,989 s    OPEN
lane release run (``-j 4``)                   2,371 s    PASS
top release run (``-j 6``)                    1,875 s    FAIL
flat timing                                   274 s      PASS
margin table                                  237 s      FAIL
rc-fit                                        162 s      FAIL
idle power                                    2,762 s    PASS
reset-x, scan shift (lane and top)            454 s      PASS
every fault case                                         caught
============================================= ========== ======

The lane's sign-off ended at 20:53 and the top's at 21:26, 1 h 59 min after
the start. The machine also carried the ECO's development runs from about
20:45, which slowed the top's sign-off and the release runs.

Sign-off
--------

========================== ======================= =======================
figure                     closure run 14b         closure run 15
========================== ======================= =======================
lane verdict               (closure run 14) PASS   SIGNOFF PASS (29 passed)
lane setup / hold (ns)     +0.284 / +0.040         +0.284 / +0.040
top verdict                FAIL (record), open:    OPEN (29 passed), open:
                           mutants                 mutants
top setup / hold (ns)      +0.476 / +0.068         +0.476 / +0.068
top power, IR (VDD)        310.77 mW, 0.081%       310.77 mW, 0.081%
lane release run           (closure run 14) PASS   SIGNOFF PASS (30 passed)
top release run            (not run)               FAIL: mutants
========================== ======================= =======================

The top's release run failed on the mutant score alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1870 s
   SIGNOFF FAIL mud (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The run repeats closure run 14b's layout of the top to the figure, as a
run at a fixed thread count should.

Own checks
----------

============== ========================================================
check          result
============== ========================================================
flat timing    PASS; core skew 0.371 ns at slow, 0.221 ns at fast
               (0.6 ns), insertion 4.584 ns, setup +0.347 ns, hold
               +0.061 ns; every part's window passes
margin table   FAIL (``runs/margins/closure_run_15.txt``), the figures of
               closure run 14
rc-fit         FAIL on the top's TopMetal1 capacitance alone, -12.2% on
               its one net over 100 um (``runs/rc_fit/closure_run_15``)
idle power     6.5% of the load power; PASS
============== ========================================================

The reset-crossing ECO
----------------------

The reset-crossing ECO (``eco/reset_crossings.patch``, specification,
section RTL freeze) was carried into closure run 15's routed top on a copy
of the build, with ``make eco-final`` in a clone of main. The copy's
clone was older than the build, so no stage of the committed flow ran
again. Each attempt below redid the ECO stages from the stage that
changed; the sign-off below ran on the result of 5f40456 (the
final stage's naming) over the timing rounds of c8c6577 and cccd3b5 and the
logic stage of 3fffbbd, and ``runs/runs.csv`` names each stage's commit.
The first timing round was not redone for cccd3b5, which changed the
round's script only in the name that labels its log and cells (its stage
hash was set by hand to the new script's).

============================== ============================================
step                           figure
============================== ============================================
pins compared                  9,421 register, gate, macro and port inputs;
                               223 changed (182 with a different function,
                               41 too rare a function to tell)
registers                      4 added (``request_third``, ``ack_third``,
                               the two stages of ``u_pointer_clear_sync``),
                               2 removed (``u_ready_reset_sync``)
logic stage                    640 cells added, 960 gates and 766 nets of
                               the old cones removed, 1,481 nets routed
                               again, one antenna round, 0 router markers
before the timing rounds       setup -0.50 ns, hold -1.55 ns (scan controls
                               free, the logic stage's extraction)
first timing round             342 hold buffers and 10 delay cells, 217
                               cells resized; its extraction: setup
                               -1.07 ns, hold -0.13 ns (flow's session,
                               three corners, scan controls free)
second timing round            on that extraction; 779 nets routed again;
                               final stage: setup -0.14 ns, hold -0.20 ns
                               in the flow's own report
final stage                    seven unnamed registers and their output
                               nets, and 635 copied gates' output nets,
                               take the new netlist's names
============================== ============================================

Attempts
~~~~~~~~

The first routed attempts showed five causes, each mended in the ECO's
scripts or patch before the next:

* One net over the antenna ratio after three rounds of
  ``repair_antennas``, then three after two more rounds with diodes and
  buffers. Every one was a net kept from the routed top that now reached
  new gates across the hub. Pins still over the ratio after two repair
  rounds now get buffers round by round, and the logic stage leaves such
  nets to the timing round, which must end clean.
* Six registers whose clock the patch connected hung on one leaf net
  (``clkbuf_leaf_20_clk``, fanout 15 against 8), and the copied SRAM
  enables came out with up to 6.32 ns of slew, since the stage repaired
  with no parasitics. Each reconnected clock pin now takes the nearest leaf
  net of its clock with room, and the stage repairs on placement
  estimates. A first version took a branch net, which gave
  ``request_third_reg`` its clock 1.8 ns early, and leaves now drive no
  tree buffer.
* The commit logic took ``!ack`` from a net of an unchanged pin that ran
  behind the routed top's hold delay cells (4.7 ns from
  ``u_axil_regs.ack_reg``), and the logic stage's extraction read -4.34 ns
  of setup at ``u_axil_regs.ack_rdata[25]_reg``. Changed cones are now
  copied down to register and macro outputs and ports, and only clock nets
  are taken from the database (635 cells copied, against 372).
* The patch first moved ``u_axil_regs.u_core_reset_view`` to ``clk``, so
  that the slave aborted within one ``axil_clk`` period of ``rst_n``. Its
  output then launched on ``clk`` into the slave's ``axil_clk`` logic:
  -0.48 ns of setup at the slow corner, with half the ``axil_clk`` period,
  and -1.76 ns of hold at the fast corner. The view stays on ``axil_clk``
  as committed, and an OKAY may now come up to two ``axil_clk`` periods
  after ``rst_n`` falls (interface, Access rules; the bench allows five
  core cycles).
* The copied read-data cones run from ``clk`` into the slave's ``axil_clk``
  registers, whose leaves come about 2 ns after the ``clk`` ones at the
  fast corner. They read -1.55 ns of hold with +4.28 ns of setup, and
  ``repair_timing -hold`` stopped with RSZ-0064 and inserted nothing. The
  routed top had seven delay cells on ``ack_rdata[5]`` to
  ``s_axil_rdata[5]`` and +0.05 ns of setup. The timing round now repairs
  hold with setup misses allowed and setup after it, twice, and then puts
  delay cells on the branch into each endpoint left under the margin and
  on its pin.
  These hold figures, and the -1.76 ns of hold of the view on ``clk``
  above, came from sessions with the three corners loaded, whose fast view
  takes ``axil_clk``'s source latency from the slow corner; with the fast
  corner alone the read-data paths have no hold miss (section The second
  ECO run).

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``make eco-signoff RECORD=1`` (``signoff run signoff/mud_eco.toml -j 8
--record``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  placement    3 of 3 items passed, 72 s
   PASS  crossings    7 of 7 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  frozen       4 of 4 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 154 s
   FAIL  electrical   17 of 19 items passed, 155 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst ANTENNA_107/A 2.702 ns (at most 2.507), hold9528/A 2.7 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 3 pins over; worst ANTENNA_107/A 2.702 ns (at most 2.507), hold9528/A 2.7 ns (at most 2.507)
   PASS  slack        39 of 39 items passed, 155 s
   PASS  corners      12 of 12 items passed, 155 s
   PASS  bench        16 of 16 items passed, 235 s
   PASS  power        4 of 4 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  clocks       19 of 19 items passed, 324 s
   PASS  constrained  19 of 19 items passed, 333 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  sdc          23 of 23 items passed, 381 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  macros       11 of 11 items passed, 454 s
   PASS  ir           2 of 2 items passed, 489 s
   FAIL  equiv        5 of 6 items passed, 505 s
           fail registers: 8 of 2315 registers' next states differ from the synthesised netlist: _13465_, drop_reg, ready[0]_reg, ready[1]_reg, u_axil_regs.phase_e
   PASS  lvs          11 of 11 items passed, 692 s
   FAIL  rtl          5 of 6 items passed, 1309 s
           fail registers: 188 of 2304 registers' next states differ from the RTL: detect, drop, pass_cycle[0], pass_cycle[10], pass_cycle[11] and 183 more
   OPEN  mutants      1 of 2 items passed, 1546 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/mud-build-r15f/signoff/mud_eco/mutants/mutan
   PASS  drc          3 of 3 items passed, 1598 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 86 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mud_eco (not signed off): 28 passed; failed: equiv, rtl, electrical; open: mutants; not applicable: rebuilt, record

The ECO'd top ends SIGNOFF FAIL with 28 checks passed. Setup and hold pass
in every mode and corner (+0.212 and +0.049 ns), although the flow's own
three-corner session read -0.14 and -0.20 ns, as the top's final stage
reads below sign-off on closure runs 14 and 15. The equivalence check
failed on 71 registers with the routed top's numbers for the unnamed
registers, on 8 once they and their output nets took the new netlist's,
and on 8 again with every copied gate's output net renamed too. The 8 all
sit behind one stage of the acknowledge synchronizer, whose registers
synthesis leaves unnamed, since their reset value of 1 maps to a reset
flop between inverters. Whether ``match_unnamed`` in
``scripts/eco_patch.py`` pairs the right stages of the routed top and the
new netlist was not traced. The slew misses lie on one copied net
(``eco_net_234``, driven by ``eco_cell_232``, an ``sg13g2_o21ai_1``) whose
``sg13g2_buf_8`` hold buffer the second round's hold repair added after its
slew repair.

Own checks of the ECO
~~~~~~~~~~~~~~~~~~~~~

``make eco-check CHECK=...`` on the ECO's RTL, final netlist and
extraction:

================== ==========================================================
check              result
================== ==========================================================
reset-x            PASS; fault case caught
crossing-x         PASS, all six runs; the fault case on the committed RTL
                   caught (``cfg_write`` and three more unknown)
scan-shift-top     PASS on the three chains (948, 950 and 406 flops); the
                   fault case caught
flat-timing        FAIL on setup alone: -0.035 ns at the slow corner on
                   ``u_lane_2/u_user_params.phase_store[141]_reg/RESET_B``;
                   windows, skew and hold pass; the fault case caught
idle-power         PASS, 6.7% of the load power, with the committed bench
                   (the fault case was not run)
================== ==========================================================

All but idle power ran on the final netlist before its nets took the new
netlist's names, with the same layout and connections. Idle power ran with
the committed bench, because Verilator 5.046 stopped with an internal
error (V3Localize, "AstVarRef not under function") on the gate-level build
with the patched one.



The second ECO run
------------------

The first ECO run's three failed checks and its flat timing miss were
traced on its build and mended in the ECO's scripts; no RTL or bench
changed. The ECO stages were then run again on the same copy of closure
run 15's build: the logic stage at 716fa0a, and the two timing rounds and
the final stage first at 716fa0a and then again at a97f902, whose changes
only move the final stage's reports into one-corner sessions and add the
rounds' hold reports. The final netlist, DEF and SPEF files of the two came
out byte for byte the same; the sign-off ``mud_eco_signoff_2`` ran on the
first, ``mud_eco_signoff_3`` on the second.

Causes
~~~~~~

* Equivalence. ``scripts/eco_patch.py`` kept the old cone of a pin whose
  new cone gave the same values over its 8,192 random patterns. On 15
  pins the two cones read different leaves, and on 8 of them (the D pins
  of ``_13465_``, ``drop_reg``, ``ready[0]_reg``, ``ready[1]_reg``,
  ``u_axil_regs.phase_error_reg`` and three ``request_wdata`` bits) the
  functions differ only where the commit logic's address decode is true,
  which the patterns did not reach: the routed top kept commit logic that
  reads the first acknowledge stage. Read with the netlists of the first
  run, exactly these 15 pins had equal patterns over different leaves. The
  naming of unnamed registers was right. A pin whose cone reads other
  leaves now takes the new cone.
* Hold, slew and flat timing. The timing rounds and the final stage timed
  the three corners in one session. There the fast view takes the source
  latency of ``axil_clk`` (generated from ``clk``) from the slow corner,
  as the flow's flat timing check and the top's third ECO round already
  note. The logic stage's routing read -1.55 ns of hold on the read data
  into the slave with the three corners loaded and no endpoint under
  +0.03 ns with the fast corner alone. The resizer's hold repair of the
  first run therefore put 288 buffers and delay cells on paths with no
  hold miss: on the core reset synchronizer's output they added 1.0 ns
  before the lanes' reset pins (flat timing: -0.035 ns on a lane
  register's recovery, where the committed top has +0.493 ns), and the
  second round's ``sg13g2_buf_8`` hold buffer on a copied drive-1 net gave
  the slew misses. The rounds now run with the slow corner alone, and
  sessions of their own with the fast corner alone list the hold misses of
  each mode (``flow/eco/hold_list.tcl``), which get delay cells in front of
  their pins; the electrical repair runs again after any delay cell. The
  first run's statement that the ``axil_clk`` leaves come about 2 ns after
  the ``clk`` ones at the fast corner came from such a three-corner
  session and is not true of the layout.

Steps
~~~~~

============================== ============================================
step                           figure
============================== ============================================
pins compared                  9,421; 238 changed (182 with a different
                               function, 15 reading other leaves, 41 too
                               rare a function to tell)
logic stage                    681 cells copied and 686 added in all, 238
                               pins reconnected, 2 registers removed, 1,088
                               gates and 894 nets of the old cones
                               removed, 1,514 nets routed again, one
                               antenna round
first timing round             before: setup -1.01 ns at the slow corner,
                               no endpoint under 0.02 ns of hold at the fast
                               corner in either mode; 3 cells added, 42
                               nets routed again
second timing round            before: setup 0.00 ns, no hold endpoint
                               under 0.02 ns; 3 um2 of resizing
final stage                    slow corner alone: setup +0.03 ns;
                               fast corner alone: hold +0.08 ns
============================== ============================================

Sign-off of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-signoff RECORD=1`` at 675476a (``mud_eco_signoff_3``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   19 of 19 items passed, 98 s
   PASS  slack        39 of 39 items passed, 98 s
   PASS  corners      12 of 12 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  crossings    7 of 7 items passed, 132 s
   PASS  frozen       4 of 4 items passed, 132 s
   PASS  constrained  19 of 19 items passed, 154 s
   PASS  clocks       19 of 19 items passed, 154 s
   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  sdc          23 of 23 items passed, 155 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  macros       11 of 11 items passed, 237 s
   PASS  routing      6 of 6 items passed, 289 s
   PASS  gatesim      24 of 24 items passed, 401 s
   PASS  power        4 of 4 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  ir           2 of 2 items passed, 572 s
   PASS  lvs          11 of 11 items passed, 711 s
   PASS  rtl          7 of 7 items passed, 1559 s
   OPEN  mutants      1 of 2 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1716 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 105 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mud_eco (not signed off): 31 passed; open: mutants; not applicable: rebuilt, record

Every check passes but the mutant score, which is unchanged from the first
run (22 of 30 over all modules, 14 of 20 in control logic; the ECO's RTL and
bench did not change). Setup +0.025 ns (the flat check's worst setup
path, at ``u_axil_regs.ack_rdata[4]_reg``, reads the same) and hold
+0.051 ns; the first run's +0.212 ns of setup came with the hold
buffers that no single corner needed. The cell area fell from 369,249 to
361,207 um2. ``mud_eco_signoff_2``, the same run at 716fa0a before the
pending rows of equiv, rtl and electrical were removed, failed on those
rows alone (nothing under them failed) with the same figures.

Own checks of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-check CHECK=...`` on the final stage of 716fa0a, whose netlist
and extraction a97f902's final stage repeated byte for byte:

================== ==========================================================
check              result
================== ==========================================================
flat-timing        PASS; setup +0.025 ns at the slow corner
                   (``u_axil_regs.ack_rdata[4]_reg/D``), +3.113 ns at fast;
                   hold +0.203 ns at slow, +0.061 ns at fast; core skew
                   0.360 ns at slow and 0.221 ns at fast; insertion 4.573 ns;
                   every window passes; the fault case caught
reset-x            PASS; fault case caught
crossing-x         PASS; the fault case on the committed RTL caught
scan-shift-top     PASS; the fault case caught
idle-power         PASS, 6.5% of the load power (24.962 against 382.886 mW
                   of standard cells), with the committed bench; the fault
                   case caught
================== ==========================================================

The lanes' reset recovery at ``u_lane_2/u_user_params.phase_store[141]_reg``,
-0.035 ns on the first run, reads +0.289 ns (the committed top: +0.493 ns;
a scratch session of the flat check's script with a path report added).

Not run
-------

* No clean run of the present flow with the ECO has been made. The ECO
  ran on a copy of closure run 15's build, from a clone of main whose
  files were dated before the build, so that no stage of the committed
  flow ran again.
* The hand-off folder, ``make check-handoff`` and the new user's trial
  were not run on closure run 15 or on the ECO'd top; the hand-off still
  describes the committed top of closure run 14b.
* No release was declared.
* The ECO's first sign-off ran without its pending rows, which were
  written from its results, so it reads FAIL where a later run reads OPEN.
* The second ECO run redid only the ECO's stages: the checkout's files
  were dated before the build again, so that the committed flow's stages
  stayed as closure run 15 left them. The ECO's logic stage ran with the
  scripts of 716fa0a, and the rounds and final stage at a97f902.

Pictures
--------

.. figure:: pictures/mud_top_eco_15.png
   :width: 90%

   The routed top of closure run 15 with the reset-crossing ECO, drawn by
   ``scripts/layout_picture.py`` from the ECO's final DEF.

.. figure:: pictures/mud_top_eco_15b.png
   :width: 90%

   The same top with the second ECO run, drawn by
   ``scripts/layout_picture.py`` from its final DEF.
