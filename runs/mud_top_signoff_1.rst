Routed top: ECO rounds and first sign-off run
=============================================

The routed top of ``mud_top_drt_1`` (frozen RTL of b634524, lane views from
``mud_lane_eco_1``) was taken through its final stage, three ECO rounds and
the sign-off command. The runs are ``mud_top_final_1``, ``mud_top_eco_1``,
``mud_top_eco2_1`` to ``_3``, ``mud_top_eco3_1``, ``mud_top_signoff_1`` and
``_2`` in runs.csv. Each ECO round reads the extraction of
the round before, written by ``flow/top/extract.tcl`` in a session of its
own, with capacitance at 1.12, 1.00 and 0.88 of the kit's nominal rules as
sign-off reads them. The final stage writes the hand-off SPEFs with
resistance and capacitance at 1.11, 1.00 and 0.89, as the lane's hand-off
does.

Extracted routed top
--------------------

The final stage on the detailed route's database (``mud_top_final_1``)
read setup -1.02 ns, hold -0.26 ns over three corners and 132 electrical
violators. The worst setup path runs from the record store's bank select
into the adder tree through two ``o21ai_1`` cells that drive long wires::

   1    0.25    2.40    1.85   10.94 v _09331_/Y (sg13g2_o21ai_1)
   1    0.06    1.42    1.93   12.87 ^ _09339_/Y (sg13g2_a221oi_1)
                                 -1.02   slack (VIOLATED)

The bank read registers drove up to 0.47 pF against the limit of 0.30 pF.
Global route had shown no electrical violation, so these nets were judged
on the estimate and grew in detailed routing. A sign-off run on this
layout, in a separate checkout and not recorded, failed slack (setup
-1.06 ns, hold -0.157 ns at the slow corner), electrical (100 slew and 33
capacitance pins over), structure (unread AXI4-Lite and stream bits, since
listed) and crossings (the stream FIFO, since listed).

ECO rounds
----------

========================= ================ ================ ================
round                     first            second           third
========================= ================ ================ ================
setup / hold before (ns)  -1.06 / -0.24    -0.02 / +0.02    as extracted
repair                    41 buffers,      63 buffers,      4 drivers sized
                          17 resized,      27 hold cells,   up, 5 delay
                          38 hold cells    2 SRAM clock     cells
                                           buffers
margins                   none             15% slew and     none
                                           capacitance,
                                           0.1 ns hold
diodes                    12 at 6 pins     62 + 8 by repair none
                                           and 4 at 2 pins
nets routed again         406              401              36
antenna rounds            1                3                0
router markers, antennas  0, 0             0, 0             0, 0
========================= ================ ================ ================

The first round repaired on the extracted top, but the nets that it added
had no parasitics (EST-0027) and were timed by estimate, so after routing
the second round's extraction still showed 12 violators and a hold miss of
0.05 ns into record bank 2. The second round added margins and buffers at
the two SRAM clock pins over 0.5 ns (record bank 3 at 0.625 ns, residual
bank 2 at 0.569 ns, limit 0.6 ns). Its first try, without margins
(``mud_top_eco2_1``), left 7 capacitance pins at 0.30 to 0.33 pF and hold
-0.05 ns. The second (``mud_top_eco2_2``) stopped with two antenna nets
after two repair rounds, and the stage now gives a pin still over the
ratio two diodes of its own (``mud_top_eco2_3``, the round in use).
The third round mends the last pins in place and runs no repair command.

Two problems of the stages themselves were found on the way. Extraction in
the ECO's own session dropped the router's patches, and the detailed
router then stopped on non-orthogonal wires (DRT-1010), so extraction runs
in a session of its own. A net is routed again when its pins, their cells,
masters or places differ from before the round, which also catches buffers
that the repair removes.

The final stage on the third round (``mud_top_eco3_1``) reads setup
+0.04 ns over three corners and no capacitance or slew violator. Its hold
figure, -0.44 ns, is on scan links from ``axil_clk`` flops into ``clk``
flops, where the generated clock's latency mixes corners; sign-off, one
corner at a time, does not show them. Its fanout violators are nets with
antenna diodes, which sign-off does not count as fanout.

.. image:: pictures/mud_top_final_1.png

Flat timing
-----------

``make flat-timing`` on the final netlists and SPEFs of both levels::

   slow_1p08V_125C  setup WNS        0.189   >= 0    PASS
   slow_1p08V_125C  hold WNS         0.124   >= 0    PASS
   slow_1p08V_125C  core skew        1.202   <= 0.6  FAIL  u_residual_buffer.held[7]_reg/CLK to residual_read_word[0]_reg/CLK
   slow_1p08V_125C  insertion delay  4.560   <= 5.1  PASS
   slow_1p08V_125C  clk arrival, lanes  3.661 to 4.478
   slow_1p08V_125C  clk arrival, top    3.359 to 4.560
   fast_1p32V_m40C  core skew        0.427   <= 0.6  PASS
   fast_1p32V_m40C  hold WNS         0.052   >= 0    PASS

The spread at the slow corner comes from the bank read registers, which
the clock tree stage clocks early with their banks (3.36 ns), against the
latest top flops (4.56 ns). The lanes' registers alone spread 0.82 ns.

Margin table
------------

``make margin-table`` (routed column: the worse of the slow and fast
corners, each timed alone)::

   mud
   ns         place    cts  change    grt  change  routed  change
   setup WNS  -1.30  -0.07   +1.23   0.04   +0.11    0.27   +0.23
   hold WNS   -0.47  -1.22   -0.75  -0.05   +1.17    0.06   +0.11

The top's columns at global route come from the stage's reports before
detailed routing and the ECO rounds, so the routed column includes the
ECO's repairs.

Scan shift
----------

``make scan-shift-top`` shifts 256 bits through each of the top's own
chains (scan ports 16 to 18) on the final top netlist with the lanes'
final netlists, in Icarus::

   scan-shift: chain 16, 948 flops, 0 of 256 bits wrong
   scan-shift: chain 17, 948 flops, 0 of 256 bits wrong
   scan-shift: chain 18, 406 flops, 0 of 256 bits wrong
   scan-shift: PASS, 3 chains, 1204 shift cycles at 40 ns

The first run lost about half the bits of both ``clk`` chains. The kit's
cell models have no delays, and those chains run from ``clk`` flops into
``axil_clk`` flops behind the clock gate and more tree stages, so the
later flops took the new value. The check now gives the flops' outputs
0.1 ns in a build copy of the models. ``make scan-shift-top-fault`` cuts
chain 17 at its middle flop and is caught (133 of 256 bits wrong, the other
two chains clean).

Sign-off run
------------

``signoff run signoff/mud.toml --record`` on the third round's layout at
6e729e1 took about an hour, most of it in the kit's DRC deck (3,621 s)::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed
         fail hold/shift/fast_1p32V_m40C: -0.002032 ns (at least 0), s_axil_awaddr[9] to u_axil_regs.aw_address[9]_reg/D
   FAIL  gatesim      11 of 20 items passed
         fail synth/test=workload: fails from seed2: mud_combiner.sv:89: Assertion failed in mud_tb.dut.u_u_lane_1.u_combiner.g_addback[0]
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  levels       0 of 1 items passed
         fail mud_lane: build/signoff/mud_lane/report.json says OPEN
   SIGNOFF FAIL mud (not signed off): 26 passed; failed: gatesim, slack; open: mutants, levels

Every other check passes, among them structure, equiv, rtl, crossings,
routing, antenna, clocks, power (307.75 mW on the workload, each lane
counted with the 73.72 mW of its own run) and ir. Setup slack is
+0.250 ns. The one hold miss is 2 ps on an input port in shift mode at the
fast corner, where the port's budget starts at 0 ns and ``axil_clk``
arrives at 1.66 ns. The levels item stays open while the lane's own run is
open on its cell count. Both failures are now listed in signoff/pending,
and a second whole run on the same layout with those rows in place
(``mud_top_signoff_2``, dbf53b9) ends::

   SIGNOFF OPEN mud (not signed off): 26 passed; open: mutants, gatesim, slack, levels

The kit's wells deck reported six NW.b1 markers in a run on the detailed
route's GDS, each 1.66 um wide and as tall as an SRAM, where two SRAMs abut
in a strip (record banks 0 and 1 and banks 2 and 3 at x = 789.28 and
3811.04 um, residual banks 0 and 1)::

   'NW.b1' polygon: (790.06,1312.76;790.06,1458.66;791.72,1458.66;791.72,1312.76)

They lie inside the kit's SRAM, which sign-off treats as a black box, and
its drc passes. A single SRAM is clean at its edges. Whether the SRAM may
abut another was not established, so the strips should get a gap between
neighbouring banks at the next floorplan.

Open
----

* Gate-level simulation of the synthesized top stops from one random start
  (``seed2``) in lane 1's combiner check, on all nine of its tests. The
  cause is written in the bench notes: the core reset synchronizer starts
  asserted, the lanes' clocks are gated during reset, and the lanes' RTL
  clears only on a reset edge. The final netlist passes from every start in
  this run; on the second round's netlist it stopped the same way from
  ``seed3`` in lane 2.
* Sign-off's antenna check cannot see the lane inputs, whose abstract has
  no gate area. The global route stage places diodes at every lane input
  and at every gate that a lane drives. A copy of the kit's antenna deck
  that counts every driver joined only by a higher metal as no protection,
  run by hand on the final GDS (not a project check), marked two gates just
  over the ratio of 200: one inside residual bank 2 at (4502.6, 1497) um
  with a cumulative Metal3 ratio of 201.7, and a top gate at (2415.6,
  1910) um with a cumulative Metal4 ratio of 201.6.
* ``make idle-power`` on the routed netlists reads idle at 10.7% of load
  for the standard cells (43.5 mW against 407.0 mW, limit 15%), but fails
  because only 94.6% of the pins toggle in each window, under its 95%.
