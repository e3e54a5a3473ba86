Lane placement with the active set's parameters registered
==========================================================

This is run ``mud_lane_place_7`` in runs.csv. The lane RTL of 489a849 was
placed twice, with the changes described below, using the flow scripts of
that commit. Timing is at the slow corner with 5% OCV, ideal clocks and
placement parasitics. Neither placement reached the -0.43 ns target, so
no RTL was committed and the lane in the repository is still that of
``mud_lane_place_5``. The row in runs.csv holds the second placement.

Cause
-----

In ``mud_lane_place_6`` the worst paths started at ``active_set_reg`` and
went through the set select in ``u_user_params``, the slot
select in the engine, and two 20-bit adders in the NCO (the restart sum
``P * 16 + F`` and the accumulator step) into ``u_nco.phase_ring``.
``active_set`` only moves with the start pulse, and the engines read no
parameter until the cycle after it, so the select has a cycle to spare.

Change
------

Both placements carry the per-engine regeneration schedule flops of
``mud_lane_place_6``. On top of that:

* Placement A. ``u_user_params`` registers the eight selected users of
  every field on the ungated clock. A configuration write that lands in
  the active set is bypassed into the register, so the outputs equal the
  store from the cycle after ``active_set`` moves.
* Placement B. As A, and the register for the phase holds ``P * 16 + F``
  (20 bits) instead of ``P``. The NCO takes this sum on a restart, which
  leaves one adder between the slot select and ``phase_ring``.

The changed files are ``mud_lane.sv``, ``mud_engine.sv``,
``mud_user_params.sv`` and ``mud_nco.sv``. Neither change alters a lane
port or its timing. The top-level bench
(``signoff run signoff/mud.toml --only lock,design,bench``) passed all
10 runs with A and with B.

Results
-------

======================== ============ ============ ============ ============
figure                   run 5        run 6        A            B
======================== ============ ============ ============ ============
WNS (ns)                 -0.59        -0.61        -0.75        -0.79
TNS (ns)                 -21.54       -10.79       -6.23        -4.66
hold, ideal clocks (ns)  -0.66        -0.67        -0.66        -0.68
design area (um2)        1,260,360    1,263,541    1,290,951    1,295,452
======================== ============ ============ ============ ============

In A the ``active_set`` paths are gone, and the worst path moved to the
engine 1 copy of ``regen_entry_slot[1]`` (named ``fetch_address[7]_reg``)
through the slot select and both NCO adders. The two adder carry chains
take about 3.5 ns together.

.. code-block:: text

   -0.75 g_engine[1].u_engine.fetch_address[7]_reg -> g_engine[1].u_engine.u_nco.phase_ring[78]_reg
   -0.42 g_engine[0].u_engine.sine[1]_reg -> g_engine[0].u_engine.u_rotation.low_q[23]_reg
   -0.41 g_engine[0].u_engine.cosine_delay[62]_reg -> g_engine[0].u_engine.u_derotation.low_q[21]_reg

In B no NCO endpoint is among the 20 worst setup endpoints in paths.rpt,
the last of which has +0.01 ns. All 18 violating paths end in the carrier
multipliers, 16 of them in engine 0 and 12 in ``u_derotation``. The worst one spends 3.1 ns in a chain
of six buffers on bit 5 of the delayed sine before the Booth logic. The
same path was -0.41 ns in A, so its slack follows the placement more than
the RTL.

.. code-block:: text

     2    0.06    0.39    0.56    0.56 ^ g_engine[0].u_engine.sine_delay[65]_reg/Q (sg13g2_sdfrbpq_1)
     8    0.08    0.52    0.58    1.14 ^ fanout25391/X (sg13g2_buf_1)
     6    0.07    0.44    0.58    1.72 ^ place24390/X (sg13g2_buf_1)
     8    0.05    0.31    0.42    3.62 ^ place24385/X (sg13g2_buf_1)
                                  8.88   data arrival time
                                 -0.79   slack (VIOLATED)

Not run or not checked
----------------------

* WNS is worse than in run 5 in both placements, so the RTL was not
  committed. The lane still misses the -0.43 ns target.
* The carrier multiplier paths were not worked on. They need a shorter
  net from the carrier delay line into the Booth encoders, or a pipeline
  stage balanced against the delay line.
* The slack of the NCO endpoints in B was not reported on its own. It is
  only known to be above the +0.01 ns of the last path in paths.rpt.
* The lane-level bench, clock tree, routing, hold with a built tree, power
  and IR drop were not run.
