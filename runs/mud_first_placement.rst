First top placement
===================

We took the top through floorplan, power grid and placement with scan for the
first time, on the synthesized top netlist and the provisional lane views.
The lane abstract did not exist yet, so the lanes are the outline LEF and the
budget Liberty views that ``flow/top/lane_outline.py`` writes from the lane's
RTL ports. Every figure below that involves a lane rests on those views and
is an estimate.

Floorplan
---------

The outline follows from the lane outline (1,600.32 x 1,001.70 um), the arm
of 590 um and the band of 520 um, rounded up to whole sites and rows.

=============================== ======================
item                            value
=============================== ======================
die                             3,800.64 x 2,532.60 um
core                            3,791.04 x 2,525.04 um
channel between lane and strip  8.66 um
spine                           121.64 um
hub                             653.12 um
top standard cells (placed)     0.250 mm2
top region                      2.110 mm2
top-region density              11.9%
=============================== ======================

Every top flop is a scan flop, in chains 16 and 17 on ``clk`` and chain 18
on ``stream_clk``, and chains 0 to 15 pass straight to the lanes.

The hub is wider than the 620 um of the plan because the banks sit flush
with the core's west and east edges. The residual buffer's third bank sits
at the east end, which leaves the place beside the hub on the east free for
the decision path.

Lane channels (review item R6)
------------------------------

All gaps come from ``check_floorplan.py`` on the placed database. A channel
that holds no top cells must be 30 um or less.

========= ========= ======================== ======== =========== ======
lane      direction neighbour                gap (um) top cells   result
========= ========= ======================== ======== =========== ======
u_lane_0  north     residual bank 0          8.7      0 (plain)   pass
u_lane_0  east      u_lane_1 (lower arm)     590.4    1,130       pass
u_lane_1  north     residual bank 2          8.7      0 (plain)   pass
u_lane_1  west      u_lane_0 (lower arm)     590.4    1,130       pass
u_lane_2  south     record bank 0            8.7      0 (plain)   pass
u_lane_2  east      u_lane_3 (upper arm)     590.4    626         pass
u_lane_3  south     record bank 2            8.7      0 (plain)   pass
u_lane_3  west      u_lane_2 (upper arm)     590.4    626         pass
========= ========= ======================== ======== =========== ======

The density stays low, as R6 expected of the arms. Most top logic gathers
in the hub and along the spine, the decision read-out fills the top of the
lower arm and the AXI4-Lite slave the foot of the upper arm.

Note that the lane's own pins lie on its north edge within 320 um of the
inner corner, and with four record banks and three residual banks three of
the four lanes have those pins under a strip, 8.66 um away. They can only
leave on Metal5 over the banks or through the channel. The SRAM grid on
Metal5 was set to a 30 um pitch to keep tracks free for them. Global
routing has not been run, so this is not yet shown to route.

Runs
----

The first placement stopped in detailed placement::

  [ERROR DPL-0036] Detailed placement failed.
  [INFO DPL-0035]  _08397_
  [INFO DPL-0035]  _09990_

133 cells could not be legalized. They were unnamed gates of the AXI4-Lite
slave and the read-out, which the arm regions could not hold because the
flattened netlist keeps module names only on registers. Global placement put
them beside their registers inside the regions, and the legalizer then
treated them as intruders. The regions now guide global placement only and
are removed before legalization.

The second placement passed legalization and stopped at the endpoint check::

  Warning: There are 452 unconstrained endpoints.

These were the loads of the lanes' outputs, because the outline LEF alone
gives the lane no arcs. The provisional Liberty views now time every lane
port by the lane SDC's budget (2.52 ns inside the lane for exchange ports),
and the third run passed every stage check. The fourth run is the same flow
on a newer top RTL, with the lane's budget views derated by 10% (the figures
in the tables above are from it).

================== ============== ============== ================= =================
figure             run 1          run 2          run 3             run 4
================== ============== ============== ================= =================
stage reached      detailed place endpoint check place             place
setup WNS (slow)   not timed      not timed      +0.066 ns         +0.37 ns
setup TNS          not timed      not timed      0.000 ns          0.000 ns
hold WNS           not timed      not timed      -0.661 ns         -0.64 ns
unconstrained      not checked    452            0                 0
top scan chains    3 stitched     3 stitched     926, 926, 406     926, 926, 406
floorplan check    not run        not run        300 pass, 0 fail  301 pass, 0 fail
================== ============== ============== ================= =================

Timing is at the slow corner with 5% derates, ideal clocks and placement
parasitics. In run 3 the worst setup path was an SRAM read into the record store's
held-data register (``u_record_store.held[4]_reg``), and in run 4 it ends at
``u_decision_out.product[31]_reg``. The hold misses are the
SRAM data inputs (``A_DIN``), which need about 1 ns of hold, and are left to
the repair after the clock tree.

The synthesized top netlist gives each ``mud_lane`` instance a parameter
override (``#(.e(...))``, the lane's generate index), which OpenROAD's
Verilog reader rejects (``STA-0171 ... syntax error``). For runs 1 to 4 the
override was deleted from ``build/mud/synth/mud.v`` by hand, so these runs
do not come from a clean ``make top-place``.

Not run or not checked: global routing and its overflow, the clock tree,
timing on the real lane abstract, the shift mode in the flow, and IR drop.
The picture of this placement is ``runs/pictures/mud_place.png``, drawn by
``scripts/layout_picture.py`` from the placed DEF.
