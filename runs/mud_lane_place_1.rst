First lane placement
====================

This was the first run of the lane RTL through ``make lane-place``, with the
flow scripts of commit 19ffe1b, the lane RTL as added in 396ede3 and the lane
SDC as it stood then. The outline was the starting one, 1,600.32 x 1,001.70 um
with both banks on the south edge. Timing is at the slow corner with 5% OCV,
ideal clocks and placement parasitics.

Synthesis
---------

The lane synthesized to 55,505 cells without buffers (55,511 with), of which
6,642 are flops, and 0.81 mm2 of standard cells beside the two SRAMs
(0.30 mm2). The plan expects about 17,000 cells for a lane. A generic
synthesis with the hierarchy kept gives the split below (cells per unit, both
engines together).

======================== ======= =====
unit                     cells   flops
======================== ======= =====
``mud_matched_filter``   17,132  2,265
``mud_regen``            12,609  1,401
``mud_rotator`` (4)      16,354    432
``mud_user_params``       2,992    976
``mud_nco`` and tables    3,161    228
``mud_combiner``            735    172
other                     2,356  1,168
======================== ======= =====

Tool lines
----------

.. code-block:: text

   [INFO IFP-0104] Effective utilization:                0.704
   scan_replace: 6642 scan flops
   [INFO RSZ-0042] Inserted 5724 tie sg13g2_tiehi instances.
   worst slack max -2.46
   tns max -336.14
   worst slack min -0.65
   Design area 1309757 um^2 83% utilization.

Diagnosis
---------

362 paths failed setup. Grouped by start and end point they fall into four
causes, all in the RTL:

============================================ ============================================== ====== =====
start                                        end                                            worst  paths
============================================ ============================================== ====== =====
``g_engine[0].u_engine.pass_cycle[9]``       ``u_regen.product`` in both engines            -2.46     63
``active_set``                               ``u_matched_filter.product``,                  -2.39    200
                                             ``u_nco.phase_ring``, ``u_regen.product``
``cfg_wdata[*]`` (port)                      ``u_user_params.u_gain_table.gain``            -1.15     16
``u_matched_filter.filtered_slot``,          ``u_matched_filter.weighted``,                 -1.83     83
``scaled_i``, ``sine_delay``, ``cosine``     ``u_rotation.product_*``, ``u_derotation.*``
============================================ ============================================== ====== =====

* The pass counter is decoded into the tap select (about 1.5 ns), the select
  is buffered to both engines (another 1.5 ns, since synthesis merged the two
  engines' equal counters into one flop), and the regeneration multiply
  follows in the same cycle.
* ``active_set`` selects the parameter set and the mux output feeds a multiply
  in the same cycle.
* ``cfg_wdata`` reaches the gain table with no register at the lane port, so
  the 5.9 ns outside budget leaves too little for the lookup.

The fix is in the RTL: register the decoded selects one cycle ahead of the
multipliers, and register ``cfg_wdata`` before the gain table, as the plan
asks for every exchange port.

The outline is also too small for this size. Cells fill 72% of the rows and
the placement ends at 83% utilization against the 52% target, so the outline
will be set again at RTL freeze from the cell area.

Not run or not checked
----------------------

Clock tree, global routing (so no overflow figure), hold with a built tree,
power and IR drop. The SRAM hold of about 1 ns shows as -0.65 ns on ideal
clocks and is left to the stage after the clock tree.
