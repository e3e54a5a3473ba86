Lane clock tree and hold repair
===============================

The clock tree stage (``flow/lane/cts.tcl``) ran twice on the same placed
lane, the database of mud_lane_place_5 (lane RTL of f35ca7e, WNS -0.59 ns with
ideal clocks). It was started by hand with ``openroad ... flow/lane/cts.tcl``
because make would have rebuilt the lane from RTL that was changing at the
time. Global routing then ran once on the saved tree checkpoint.

Tree and SRAM clocks
--------------------

Each bank's clock gate sits behind its engine's gate. The two bank gates
are taken off their branch before the tree is built and hung on a net of
the same branch afterwards, chosen so that the bank is clocked about 0.4 ns
ahead of the mean register clock. The tree is clustered by 8 for the
Liberty fanout limit.

.. code-block:: text

   [INFO CTS-0098] Clock net "g_engine\[0\].engine_clk"
   [INFO CTS-0099]  Sinks 2689
   [INFO CTS-0102]  Path depth 9 - 10
   mean register clock arrival 2.460 ns over 6324 pins
   g_engine\[0\]...u_sram.u_sram on clknet_2_2_0_g_engine\[0\].engine_clk, bank clock 2.114 ns, 0.346 ns ahead of the registers
   g_engine\[1\]...u_sram.u_sram on clknet_4_8_0_g_engine\[1\].engine_clk, bank clock 2.254 ns, 0.207 ns ahead of the registers

Both banks lie inside the early window of 0 to 0.6 ns. The tree has 1,200
buffers. A mean register clock of 2.46 ns leaves 2.64 ns of the 5.1 ns
insertion limit to the top.

Results (review item R7)
------------------------

Timing is at the slow corner for setup and over all corners for hold, with
5% OCV, propagated clocks and placement parasitics.

================================== ================= =================================
figure                             placement (ideal) after tree and repair
================================== ================= =================================
setup WNS                          -0.59 ns          -0.90 ns
setup TNS                          -21.54 ns         -42.32 ns
hold WNS                           -0.66 ns          +0.04 ns
worst hold at an SRAM input (slow) not timed         +0.10 ns (-0.56 ns before repair)
hold endpoints repaired            not run           756
hold cells added                   not run           677
hold cells in front of the banks   not run           220 (100 and 120)
design area                        1,260,360 um2     1,303,684 um2 (82%)
================================== ================= =================================

The SRAM input hold in the slow Liberty is 0.95 to 0.96 ns on the
``A_DIN`` paths that failed first. Bank 1, clocked 0.21 ns early, took 120
cells and bank 0, clocked 0.35 ns early, took 100, against about 150 a bank
in the plan. Setup repair after the tree brought the worst path from
-0.99 to -0.57 ns (``dec_valid``) with the scan controls free. The final
figure of -0.90 ns is read with ``scan_en`` and ``test_mode`` held at 0.

Failed check
------------

Both runs stopped at the endpoint check at the end of the stage::

  Warning: There are 2 unclocked register/latch pins.
    g_engine[0].u_engine.u_soft_bank.u_sram.u_sram/A_CLK
    g_engine[1].u_engine.u_soft_bank.u_sram.u_sram/A_CLK
  Warning: There are 154 unconstrained endpoints.

The 154 endpoints are the two banks' inputs and their gates' ``GATE``
pins. The saved checkpoint, read in a new session with the same SDC, passes
the same check with the gates on ``clknet_2_2_0_...`` and ``clknet_4_8_0_...``
and gives the same -0.90 ns and +0.04 ns. We take it that the timer's clock
network goes stale in the session where the gate pins were moved, although
the bank inputs were clocked during hold repair. The stage still fails, so
``make lane-cts`` does not complete until this is mended.

Global route
------------

``flow/lane/grt.tcl`` ran once on the saved checkpoint (3 min) and passed
its endpoint and supply checks. It placed 75 diodes at the input pins,
routed with adjustments of 0.65 on Metal2, 0.50 on Metal3 and 0.15 above,
and the antenna repair added one diode.

.. code-block:: text

   Metal2          114721         81842           71.34%             0 /  0 /  0
   Metal3          201756        140068           69.42%             0 /  0 /  0
   Total           959841        355249           37.01%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -1.78
   tns max -170.53
   worst slack min -0.08

Overflow is zero, but setup reads -1.78 ns (TNS -170.53 ns) with global
route parasitics, 0.88 ns worse than after the tree, and hold -0.08 ns.
Timing is far from met, so detailed routing was not started.

Not run or not checked
----------------------

Detailed routing. Skew was not read from the report, and neither the
shift mode nor the fast-corner hold at the SRAM inputs was looked at
separately. No repair was run at global route.
