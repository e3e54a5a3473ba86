Closure run 6: the per-level RC table, the top's setup step, macros fail
=========================================================================

``RECORD=1 make signoff`` was started on an empty build at 19:44:21 UTC on
2026-12-24 (15 cores, 47 GB) at commit 0d83b3e, the first full run to read
the layer RC table per level (6a3344f), with the top's hold repairs keeping
0.05 ns of setup. At 20:45:51 UTC, after the top's detailed route had ended
(20:35) and while the lane's routing ran, the run's work tree was moved to
f982a7a, before the top's ECO rounds began (20:49). That commit adds the
setup step of the top's third ECO round (``flow/top/eco3.tcl``,
``flow/top/setup_list.tcl``) and changes nothing that an earlier stage
reads, so every stage of the run had the inputs of a run at f982a7a; the
run is written 0d83b3e→f982a7a.

The machine was stopped at about 22:10 UTC, after both sign-off runs had
ended and while the project's own checks ran. Its build folder was lost
with it. What this record gives was read from the run's log, its
``steps.txt`` and its sign-off reports before the stop, and the sign-off
figures from the ``runs/signoff.csv`` that ``--record`` wrote in its work
tree. No layout picture was drawn, and flat timing, the margin table,
rc-fit and idle power have no result from this run.

Steps
-----

============================================= ========== ======
step                                          wall time  result
============================================= ========== ======
top synthesis                                 6 s        pass
lane synthesis to its tree and plan views     682 s      pass
top floorplan to detailed route (plan views)  2,395 s    pass
lane global route to final views              3,207 s    pass
lane sign-off (``-j 8``, ``--record``)        1,926 s    PASS
top ECO rounds, final stage and views         1,281 s    pass
top sign-off (``-j 8``, ``--record``)         not kept   FAIL
============================================= ========== ======

The first ECO round's route and antenna rounds took 4.6 minutes here,
against 41 to 45 minutes on closure run 5. The third round's new setup
step listed one endpoint under 0.05 ns at the slow corner
(``u_adder_tree.record_q[2]_reg/D``, +0.001 ns), sized up 8 drivers, then
placed 19 hold delay cells; 97 nets were routed again with no marker and
no antenna violation.

Sign-off
--------

::

   mud_lane: SIGNOFF PASS: 29 passed
   mud: SIGNOFF FAIL: 28 passed; failed: macros; open: mutants

The lane reads setup +0.119 ns and hold +0.052 ns, 73.60 mW and 56,498
cells. The top reads setup +0.183 ns (closure run 5: -0.017 ns) and hold
+0.016 ns, 308.14 mW, so the setup step and the setup margin of the hold
repairs mended the miss of closure run 5.

The top fails ``macros`` on item ``lef/mud_lane``: six differences from the
LEF that the layout was made with, the obstructions of Metal1 to
TopMetal1. The top is laid out with the lane's planning view, written
after the lane's clock tree, and signed off against the final view. Both
come from ``write_abstract_lef -bloat_occupied_layers``, which blocks each
occupied layer over the block's bounding box, and that box follows the
routing: the final view's rectangles begin at x = 4.655 um, the planning
view's at the core edge, 4.8 um. No lane cell lies west of the core edge,
so a routing shape of the final lane reaches 0.145 um past it; which shape
was not found before the machine stopped. Closure run 5's two LEFs were
equal. The abstract now blocks every occupied layer over the whole die
(7f563d3), which holds the bounding box at any stage.

Own checks
----------

============== ========================================================
check          result
============== ========================================================
reset-x        PASS, and its fault case is caught
scan-shift     PASS, and its fault case is caught
scan-shift-top PASS, and its fault case is caught
flat-timing    started at 21:28 UTC, no result before the stop
margin-table   not run
rc-fit         not run: the per-level table has still not been read by
               a finished check
idle-power     not run
============== ========================================================
