Top placement on the lane abstract
==================================

The top now reads the lane's own abstract (``build/mud_lane/abstract``: the
LEF and one Liberty view per corner, each written in a session with only
that corner loaded) in place of the provisional outline and budget views.
The abstract came from the lane placement ``mud_lane_place_4`` (lane RTL
before the retiming of e656deb, 53,025 cells before buffering).

Cause and fix
-------------

OpenROAD crashed (signal 11 in ``FindRegClkPins``) when it read the top
with an abstract whose Liberty named bus bits ``cfg_field\[0\]`` while the
LEF and the netlist used ``cfg_field[0]``. Since synthesis keeps ports as
buses (8ba3976), the LEF, all three Liberty views and the lane netlist name
the same 187 ports, and the top links and times against them. The Liberty
stage now compares its pins with the block's ports and removes the view
when they differ. On a copy of the slow view with ``cfg_field[0]`` escaped
it stopped with::

  FAIL: view pins differ from the block's ports: missing {cfg_field[0]}, extra {cfg_field\[0\]}

The first ``make top-place`` on the abstract then stopped in the floorplan::

  [ERROR STA-0171] build/mud/synth/mud.v line 53657, syntax error

``read_slang`` gives each black-box lane instance a parameter ``e`` (the
generate index inside the lane RTL), written as ``mud_lane #(.e(...))``.
The earlier top runs had this override deleted by hand. Synthesis now
unsets every parameter on ``mud_lane`` cells and fails if an override is
left in the written netlist (seen to fail with the unset step left out).

Results
-------

Timing is at the slow corner with 5% OCV, ideal clocks and placement
parasitics. The lane cells keep the 10% derate of the SDC, which was
written for the budget views.

======================= ========================= ================
figure                  provisional views (run 4) lane abstract
======================= ========================= ================
setup WNS               +0.37 ns                  +0.07 ns
setup TNS               0.00 ns                   0.00 ns
hold WNS (ideal clocks) -0.64 ns                  -0.64 ns
top scan chains         926, 926, 406             926, 926, 406
floorplan check         301 pass, 0 fail          301 pass, 0 fail
design area             not recorded              7,716,587 um2
======================= ========================= ================

The worst setup path is now an SRAM read of the record store into
``u_record_store.held[0]_reg`` (+0.07 ns), as in run 3. The floorplan check
reads ``layers/database`` and ``layers/place.tcl`` as Metal2 to TopMetal1,
which is the plan's range for the top.

Not run or not checked
----------------------

The top stages were started by hand (``openroad ... flow/top/*.tcl`` with
``LANE_VIEWS=build/mud_lane/abstract``) rather than by ``make top-place``,
because make would have rebuilt the lane from the RTL being retimed at the
same time. Clock tree, global routing, the shift mode and IR drop were not
run at the top. The abstract is from a placed lane with ideal clocks, so
its clock-to-output and the top's figures on it are estimates.
