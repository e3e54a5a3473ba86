Lane placement on the registered engine schedule
================================================

This run used the same flow scripts (commit 19ffe1b) on the lane RTL of
4264ef0, which registers the engine schedule, splits the gain product and
keeps the restart selects out of the multipliers, and on the lane SDC of
e736efe. The outline is still the starting 1,600.32 x 1,001.70 um. Timing is
at the slow corner with 5% OCV, ideal clocks and placement parasitics. The
abstract (LEF and one Liberty view per corner, each in its own session) was
then written from this database.

Tool lines
----------

.. code-block:: text

   cells fill 72.2% of the rows, target density 0.82
   [INFO RSZ-0038] Inserted 5264 buffers in 1100 nets.
   [INFO GPL-1014] Final placement area: 1285009.17 (+3.34%)
   worst slack max -0.44
   tns max -5.40
   worst slack min -0.67
   Design area 1269706 um^2 80% utilization.

Results
-------

========================== =========== ===========
figure                     first run   this run
========================== =========== ===========
lane cells (no buffers)    55,505      53,509
flops                      6,642       6,578
WNS (ns)                   -2.46       -0.44
TNS (ns)                   -336.14     -5.40
failing paths              362         27
hold, ideal clocks (ns)    -0.65       -0.67
utilization                83%         80%
========================== =========== ===========

The target is a worst setup slack no worse than -0.43 ns at the slow corner,
so the lane misses it by 10 ps.

Remaining paths
---------------

================================================ =================================================== ====== =====
start                                            end                                                 worst  paths
================================================ =================================================== ====== =====
``cfg_wdata[3]``, ``[4]``, ``[1]``, ``[0]``      ``u_user_params.u_gain_table.gain``                 -0.44     10
``g_engine[1].u_engine.sine_delay``              ``g_engine[1].u_engine.u_derotation.product_*``     -0.38      7
``g_engine[0].u_engine.u_matched_filter.``       ``g_engine[0].u_engine.u_matched_filter.product``   -0.31      6
``symbol_held``, ``phase_held``
``g_engine[1].u_engine.cosine``                  ``g_engine[1].u_engine.u_rotation.product_ic``      -0.09      2
``g_engine[0].u_engine.regen_restart``           ``g_engine[0].u_engine.u_regen.product``            -0.08      1
``g_engine[1].u_engine.u_regen.axis_amplitude``  ``g_engine[1].u_engine.scaled_q``                   -0.03      1
================================================ =================================================== ====== =====

The worst path still runs from the ``cfg_wdata`` port through the gain
table, with no register at the lane port (5.9 ns outside, three fanout
buffers, eight gates). Registering ``cfg_wdata`` at the port removes it, and
the plan asks for that on every exchange port. The derotation and matched
filter paths are single multiplies that miss by 0.3 to 0.4 ns. They lie in
engine 1 and engine 0 alike, so they come from the logic depth and not from
the placement.

Placement
---------

.. image:: pictures/mud_lane_place.png

Flops are coloured by unit, every other cell is grey and the banks are blue.
The colours in order of unit size are red and green for the matched filters
of engines 0 and 1, yellow for ``u_user_params``, blue and orange for the
regenerators, then purple for the lane's own registers, cyan and magenta for
the engines' own registers. Each engine sits above its own bank, and the
parameter registers lie between the engines.

Bus ports
---------

The abstract of this run named its pins ``sum_q\[9\]`` and so on, because
``splitnets -ports`` in synthesis had split every bus into escaped scalar
ports, which neither the top nor the testbench would match. Synthesis now
splits only inner nets (8ba3976). The rerun (``mud_lane_place_3``) gave the
same slack, TNS and area, and a LEF with pins ``scan_in[0]`` and so on.

Not run or not checked
----------------------

Clock tree, global routing (so no overflow figure), hold with a built tree,
power and IR drop. The utilization of 80% shows that the 1,600 x 1,000 um
outline cannot hold this lane at the 52% target. The placed cells and SRAMs
take 1.27 mm2, so the outline set at RTL freeze needs about 2.4 mm2 of core.
