Dragonfish-MUD integration notes
================================

``mud`` is a hard block for the IHP SG13G2 kit. It holds four placed copies
of the hardened lane ``mud_lane`` and 15 RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMs, and runs at 115.2 MHz. These notes give what the chip team needs to
place it, power it, clock it, reset it, time it and test it. The ports and
registers are defined in the Dragonfish-MUD interface, and the arithmetic
and floorplan in the Dragonfish-MUD specification.

The block is not signed off. The open items at the end say what is still
missed, with the figures of the runs that measured them.

Outline
-------

The block is a rectangle whose origin is its lower left corner. The die is a
whole number of sites wide and rows high (9,584 sites by 828 rows), so it
can be placed on the chip's site grid with its rows aligned.

============ ======================= ======================================
item         mud                     mud_lane
============ ======================= ======================================
die          4,600.32 x 3,129.84 um  2,000.16 x 1,300.32 um
core         4,590.72 x 3,122.28 um  1,990.56 x 1,292.76 um
core inset   4.80 and 3.78 um        4.80 and 3.78 um
orientation  R0 as drawn             R0, MY, MX and R180 inside ``mud``
============ ======================= ======================================

The core is inset by ten sites (4.80 um) east and west and by one row
(3.78 um) north and south. Sites are ``CoreSite``, 0.48 um wide, in rows
3.78 um high.

No standard cell of the block stands in the core inset, and the pins sit on
the die edge. The flow sets no halo outside the die, so the spacing from
the block's edge to chip cells and routing follows the chip's own rules.

Keep-outs
~~~~~~~~~

The LEF is written by ``write_abstract_lef -bloat_occupied_layers``, which
covers every layer that the block uses with an obstruction over the extent
of its shapes. For ``mud`` that is Metal1 to TopMetal2, so the chip must not
route over the block. Signal pins are reached at the die edge, and the
supply pins on TopMetal2.

Inside the block the flow keeps these areas, which the chip team does not
need to repeat:

* one row (3.78 um) and four sites (1.92 um) of halo round every SRAM,
* no cells in the channels between a lane and the SRAM strip beside it,
* half density in the five rows along each SRAM pin edge.

Pins
----

Signal pins are placed by interface at the floorplan, with at least two
tracks between pins. The pin placer may use Metal3 or Metal5 on the east
and west edges and Metal4 on the north edge. Every signal pin is a
rectangle 0.20 um wide that reaches 0.72 um into the die.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - span
     - layer
   * - ``s_axis_*``, ``stream_clk``, ``stream_rst_n``
     - west
     - y 1,507.88 to 1,621.96 um
     - Metal3 or Metal5
   * - ``m_axis_*``
     - east
     - y 1,507.88 to 1,621.96 um
     - Metal3 or Metal5
   * - every other signal port
     - north
     - x 2,024.96 to 2,575.36 um
     - Metal4
   * - ``VDD``, ``VSS``
     - top of the block
     - straps over the whole block
     - TopMetal2

The east and west spans are the height of the spine between the two SRAM
strips, and the north span is the upper arm between the two upper lanes,
20 um in from each lane. The exact place of every pin is in the LEF, which
the view check holds to the GDS.

Power
-----

``VDD`` and ``VSS`` are the only supplies. The SRAM periphery (``VDD!``) and
array (``VDDARRAY!``) are joined to ``VDD`` inside the block. The block's
supply pins are its TopMetal2 straps, which run east to west across the
whole core (x 4.80 to 4,595.52 um).

========== ======= ======== ======== ===================================================
layer      width   pitch    offset   use
========== ======= ======== ======== ===================================================
TopMetal2  6.0 um  75.6 um  20.0 um  block supply pins, east to west
TopMetal1  2.2 um  75.6 um  13.6 um  top region straps down to the Metal1 rails
TopMetal1  2.2 um  75.6 um  13.6 um  each lane's own grid and its supply pins
Metal5     2.2 um  30.0 um  8.0 um   across the top's SRAMs (20.0 um pitch in a lane)
Metal1     0.44 um 3.78 um  rows     cell rails, one a row
========== ======= ======== ======== ===================================================

TopMetal2 is the kit's top metal, so the chip grid joins these straps on
TopMetal2 itself. The extent of every strap is in the LEF. The lanes'
TopMetal1 pins are joined from the top's TopMetal2 straps inside the block.

The 2% static IR-drop limit per rail is shared between the levels because
their drops add:

=================================================== =====
share                                               limit
=================================================== =====
``mud``, from its TopMetal2 pins to the lane pins   0.8%
``mud_lane``, from its TopMetal1 pins to the cells  1.2%
=================================================== =====

The chip's own drop to the block's TopMetal2 pins comes on top of these.
The drop of each level is judged by sign-off. This document gives no
measured figure.

Clocks
------

============== ==================================== ========== ===================================
clock          source                               period     relation
============== ==================================== ========== ===================================
``clk``        port ``clk``                         8.6806 ns  core, 115.2 MHz
``axil_clk``   clock gate on ``clk`` inside mud     17.3611 ns 57.6 MHz, synchronous to ``clk``
``stream_clk`` port ``stream_clk``                  10.4167 ns 96 MHz, asynchronous to ``clk``
============== ==================================== ========== ===================================

The block's AXI4-Lite port runs on ``axil_clk``, which the block makes from
``clk`` with a clock gate that passes every second edge. The chip's
AXI4-Lite clock must therefore be the chip's 115.2 MHz core clock divided
by 2, and it must not be brought to the block as a clock.

``axil_phase`` tells the block which core edge is the AXI4-Lite edge.

* It must be high in the core cycle that ends on a rising edge of the
  chip's 57.6 MHz AXI4-Lite clock, and low in the other.
* It must come from the register that divides the chip's AXI4-Lite clock,
  clocked by ``clk``. It is a core-clock input with a budget of 4.3 ns
  outside the block.
* Stuck high, it stops ``axil_clk``. Any core cycle in which it differs
  from the block's own toggle sets ``PHASE_ERROR`` in ``STATUS``, and the
  toggle aligns itself within three cycles.
* The toggle has no reset, so ``rst_n`` never stops ``axil_clk``.

In functional mode the SDC gives a setup uncertainty of 0.2604 ns on
``clk``, 0.5208 ns on ``axil_clk`` and 0.3125 ns on ``stream_clk``, and
0.05 ns for hold. Shift mode gives 1.2 ns and 0.05 ns. Each input is
driven in timing by an ``sg13g2_buf_2`` and each output loaded with 20 fF.

Resets
------

The three resets are active low and asynchronous. Each is released inside
the block through its own synchronizer, so the chip need not synchronize
them. Each must be held for at least 32 ``clk`` cycles (about 278 ns),
which covers the two-stage synchronizers of every clock, at least three
edges of ``stream_clk`` and ``axil_clk``, and the four-cycle transfer of a
FIFO pointer.

================ ================================================================= ============
reset            clears                                                            least length
================ ================================================================= ============
``rst_n``        sequencer, lanes, adder tree, read-out, ready bits, both sides of 32 ``clk``
                 the stream FIFO and the packer. Drops a partial or queued record
                 and any decisions not yet sent. Sets ``CORE_RESET``.
``axil_rst_n``   the AXI4-Lite slave. A transfer in flight is dropped with no      32 ``clk``
                 response. Parameters and ready bits keep their values.
``stream_rst_n`` both sides of the stream FIFO and the packer. A partial record is 32 ``clk``
                 dropped, and ``DROP`` is set once one of its beats has been
                 taken. Complete records are kept.
================ ================================================================= ============

``s_axis_tready`` is low while ``stream_rst_n`` is asserted or being
released. When ``rst_n`` falls alone, it is low from the third
``stream_clk`` edge after the fall until ``rst_n`` has been released. Up to
three beats are taken after the fall, and they belong to the cut record,
which is dropped. Apart from its asynchronous clear by ``stream_rst_n``,
``s_axis_tready`` changes only on ``stream_clk`` edges, inside its port
budget. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low
while ``axil_rst_n`` is, and ``m_axis_tvalid`` while ``rst_n`` is. The SDC
bounds each reset to one core period (8.68 ns) from its port, ignoring
clock latency, with no hold check.

Port budgets
------------

Every budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. The project SDC states it as
``set_input_delay`` or ``set_output_delay`` against the register nearest
that mean (``-reference_pin``), found by a procedure of the file that the SDC sources.
The hand-off SDC of each mode and corner states the same budgets as plain
delays from the clock edge, with that register's latency at the corner
added to an input delay and taken from an output delay. Reading it back
gives every port the same slack within 1 ps, which the hand-off target
checks.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, max (ns)
     - shift, max (ns)
   * - ``s_axis_t*`` in, ``s_axis_tready`` out
     - ``stream_clk``
     - 4.7
     - 4.7
   * - ``m_axis_t*`` out, ``m_axis_tready`` in
     - ``clk``
     - 3.5
     - 3.5
   * - ``s_axil_*`` in and out
     - ``axil_clk`` in func, ``clk`` in shift
     - 8.7
     - 8.7
   * - ``axil_phase``
     - ``clk``
     - 4.3
     - 8.7
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``clk``
     - 2.0
     - 10.0
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``stream_clk``
     - 2.0
     - 10.0
   * - ``rst_n``, ``axil_rst_n``, ``stream_rst_n``
     - none (set_max_delay, no hold check)
     - 8.68
     - 8.68

Every ``-min`` budget is 0.0 ns, so the chip's hold margin at a port is the
block's own. The crossings between ``clk`` and ``stream_clk`` inside the
block are bounded to 8.68 ns with no hold check.

SRAM pins
---------

No SRAM pin reaches a block port. Inside the block every write is a whole
word, so the bit mask ``A_BM`` is tied high. The BIST pins are tied
inactive and ``A_DLY`` is tied high, so the block gives the chip no BIST
access to its SRAMs.

Test
----

Every flop is a scan flop, and there are 19 chains, each inside one clock
domain. No chain ends on the first stage of a synchronizer.

========================== ============== ==================================
chains                     clock          part
========================== ============== ==================================
``scan_in[4l+3:4l]``       ``clk``        lane ``l`` (0 to 3), four each
``scan_in[17:16]``         ``clk``        top core domain
``scan_in[18]``            ``stream_clk`` top stream domain
========================== ============== ==================================

``scan_out[n]`` ends the chain that ``scan_in[n]`` starts.

====== ============ ============== ====================================================
mode   ``scan_en``  ``test_mode``  clocks
====== ============ ============== ====================================================
func   0            0              ``clk`` 8.6806 ns, ``stream_clk`` 10.4167 ns
shift  1            1              ``clk`` and ``stream_clk`` 40 ns (25 MHz), from
                                   separate tester pins
====== ============ ============== ====================================================

``test_mode`` opens every clock gate and bypasses the reset synchronizers,
so in shift mode the resets reach every flop directly and the tester must
hold them inactive. ``axil_clk`` is not defined in shift mode, since the
AXI4-Lite slave shifts on ``clk`` itself. Capture is not a mode of the
project's constraints.

Hand-off folder
---------------

The views are built by the flow and gathered by a target of their own::

   make handoff top-handoff
   make handoff-folder
   make check-handoff

``make handoff`` writes the lane's views, and ``make top-handoff`` the top's
GDS and its netlists beside the final database. ``make handoff-folder``
runs no flow stage. It stops, naming the file, when a database or view is
missing, and otherwise writes ``build/handoff``. ``HANDOFF_LEVELS=mud_lane``
gathers the lane alone.

============================= ================================================================
path                          contents
============================= ================================================================
``README.txt``                every file with its size and hash, the timing table, and what
                              is missing (margin table, power reports)
``mud/``, ``mud_lane/``       GDS, LEF, Liberty for the slow, typical and fast corners,
                              netlist without and with supply pins (``*_power.v``), SPEF per
                              corner
``*/sdc/``                    SDC per mode and corner, as described under Port budgets
``timing/``                   per level, mode and corner: summary, 20 worst setup and hold
                              paths of each group, every port's slack, electrical
                              violators, skew, and the SDC read-back
``tech/``                     the generated set-up (cell lists, tracks, layer RC, route
                              layer adjustments), the barred cells with the reason for each,
                              the antenna and fill commands of the flow, and the fitted
                              layer RC table as committed
``margins/``                  the stage margin table and its correlation data, when a full
                              run has kept them under ``runs/margins``
``power/``                    power under load and idle from ``make idle-power``, when it
                              has run
============================= ================================================================

The top's LEF is written from its final database, and its Liberty from the
same database with the functional SDC, without driving cells, one corner a
session with that corner's SPEF. The lane's LEF and Liberty are the views
that the top was built on. The SPEFs are extracted from the kit's nominal
rules, scaled to 1.11 and 0.89 of resistance and capacitance at the slow
and fast corners. Every timing report is made with only its corner loaded.

Note that the Liberty views carry no derate. The project's SDC derates the
lane's view by 10% early and late, as a view that follows no corner.

View checks
~~~~~~~~~~~

``make check-handoff`` runs four checks on the folder. Each prints PASS or
FAIL lines and fails on a missing file or a line that it cannot read, and
each has a fault case that must fail.

=================== ================================================================ =========================================
check               compares                                                         fault case
=================== ================================================================ =========================================
view                every data port's setup, hold and clock-to-output slack from      ``sum_valid`` 0.3 ns later in the slow
                    the lane's Liberty against the lane's netlist with its SPEF,      view
                    at each corner, within 10 ps
lef                 LEF outline, pin names, layers and rectangles against the GDS    ``sum_valid`` moved 1 um west
                    top cell's box, pin shapes and labels
netlist             the hand-off netlists against ``write_verilog`` of the database: two pins of a NAND trading nets
                    ports, instances, cells, nets and every pin's net
spef                every net of two or more pins of the netlist in each SPEF, and   one wired net left out of the typical SPEF
                    no other
=================== ================================================================ =========================================

The fault targets are ``check-handoff-view-fault``,
``check-handoff-lef-fault``, ``check-handoff-netlist-fault`` and
``check-handoff-spef-fault``.

Both sides of the view check are timed with ideal input edges and no
derate, because the view's clock arcs are tables of load alone and carry
no derate. On the final lane the view matched its netlist within 1 ps at
every corner on every port but ``rst_n``, whose recovery slack is lower in
the view than in the netlist:

=============== ======= ======= ========
corner          view    netlist view low
=============== ======= ======= ========
slow_1p08V_125C 5.898   6.674   0.776 ns
typ_1p20V_25C   7.174   7.673   0.500 ns
fast_1p32V_m40C 7.710   8.094   0.384 ns
=============== ======= ======= ========

That gap came from the check and not from the view. The netlist side took
the first path group's worst path from ``rst_n``, a recovery check, while
the view's arc holds the worst check over every group, a setup check at an
SRAM enable in engine 0. Since 615993c both sides take the worst path over
every group, and on the views of closure runs 8 and 9 every port agrees
within 0.01 ns at every corner. The lef, netlist and spef checks pass on the lane, and
every fault case fails as it must. The top's part of the folder and of the
checks has not run, because the top's final database was not yet built.

Open items
----------

The figures come from closure run 3 (commit 4d8c791), the clean
``make signoff`` that release 1.0 rests on. The lane is signed off at its
own level. The block is not.

================ ==========================================================================================
item             state
================ ==========================================================================================
mutants          24 of 30 mutants caught at ``mud`` (26 needed), 14 of 20 in control logic (passes); the top's
                 only open sign-off item (``mud_top_signoff_5``) and the reason its release run fails
core skew        0.800 ns at the slow corner against 0.6 ns, 0.274 ns at the fast corner, by flat timing;
                 insertion 4.783 ns passes. Lane 2 comes 0.39 ns after lane 0 and the top's latest flops
                 0.51 ns after their mean, so hold-critical paths between lanes and the top are timed by
                 sign-off on the layout as built (top hold +0.063 ns)
stage margins    the top's global-route setup is 2.9 ns pessimistic against extraction, and hold steps exceed
                 0.05 ns at both levels (``runs/margins/closure_run_3.txt``)
layer RC fit     Metal1 at both levels and the top's Metal5 (-30.3%) lie outside 10%; Metal2 to Metal4
                 pass at both levels
lane view        the check read the lane's ``rst_n`` 0.18 to 0.21 ns worse in the Liberty view than in the
                 netlist with SPEF; every other port, the LEF, netlists and SPEFs match (the gap was the
                 check's own reading, corrected in 615993c)
model            4 of 19 model tests fail: three stages do not separate 32 users of comparable amplitude
================ ==========================================================================================

Measured and passing in that run: setup +0.071 and +0.024 ns and hold
+0.015 and +0.063 ns at sign-off for the lane and the top, static IR drop
0.081% and 0.069% (lane VDD, VSS) and 0.086% and 0.076% (top), idle power
6.2% of load for the standard cells, and scan shift through every chain of
both levels.
