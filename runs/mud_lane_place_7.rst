Lane placement with registered parameters and a split carrier
==============================================================

This is run ``mud_lane_place_7`` in runs.csv. The lane RTL of 489a849 was
placed three times, each time with one more of the changes described
below, using the flow scripts of that commit. Timing is at the slow corner
with 5% OCV, ideal clocks and placement parasitics. The third placement
(C) reached -0.11 ns against the -0.43 ns target, and its RTL is committed
in ada97aa. The row in runs.csv holds placement C.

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
* Placement C. As B, and the last stage of the derotation carrier delay
  line is registered a second time for the Q products of ``u_derotation``.
  The copy holds the inverted carrier, because synthesis merges equal
  registers. ``mud_rotator`` takes the Q carrier as its own pair of inputs,
  and ``u_rotation`` ties them to its I carrier.

The changed files are ``mud_lane.sv``, ``mud_engine.sv``,
``mud_user_params.sv``, ``mud_nco.sv`` and ``mud_rotator.sv``. No change
alters a lane port or its timing. The top-level bench
(``signoff run signoff/mud.toml --only lock,design,bench``) passed all
10 runs with A, B and C.

Results
-------

======================== ========== ========== ========== ========== ==========
figure                   run 5      run 6      A          B          C
======================== ========== ========== ========== ========== ==========
WNS (ns)                 -0.59      -0.61      -0.75      -0.79      -0.11
TNS (ns)                 -21.54     -10.79     -6.23      -4.66      -0.31
hold, ideal clocks (ns)  -0.66      -0.67      -0.66      -0.68      -0.66
design area (um2)        1,260,360  1,263,541  1,290,951  1,295,452  1,298,290
======================== ========== ========== ========== ========== ==========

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
multipliers, 16 of them in engine 0 and 12 in ``u_derotation``. The worst
one spends 3.1 ns in a chain of six buffers on bit 5 of the delayed sine
before the Booth logic. The worst derotation path was -0.41 ns in A, so
this slack follows the placement more than the RTL. In the synthesized
netlist that sine bit drives 69 cells.

.. code-block:: text

     2    0.06    0.39    0.56    0.56 ^ g_engine[0].u_engine.sine_delay[65]_reg/Q (sg13g2_sdfrbpq_1)
     8    0.08    0.52    0.58    1.14 ^ fanout25391/X (sg13g2_buf_1)
     6    0.07    0.44    0.58    1.72 ^ place24390/X (sg13g2_buf_1)
     8    0.05    0.31    0.42    3.62 ^ place24385/X (sg13g2_buf_1)
                                  8.88   data arrival time
                                 -0.79   slack (VIOLATED)

In C the copy splits that net into 36 and 19 loads, and the worst
derotation path has +0.10 ns. Five paths still violate, in the matched
filter and in ``u_rotation`` of engine 0.

.. code-block:: text

   -0.11 g_engine[0].u_engine.u_matched_filter.limited_gain[9]_reg -> g_engine[0].u_engine.u_matched_filter.product_high[28]_reg
   -0.09 g_engine[0].u_engine.u_matched_filter.limited_gain[9]_reg -> g_engine[0].u_engine.u_matched_filter.product_high[27]_reg
   -0.04 g_engine[0].u_engine.sine[3]_reg -> g_engine[0].u_engine.u_rotation.low_q[24]_reg
   -0.03 g_engine[0].u_engine.sine[3]_reg -> g_engine[0].u_engine.u_rotation.low_q[23]_reg
   -0.03 g_engine[0].u_engine.u_matched_filter.product_negative[0]_reg -> g_engine[0].u_engine.u_matched_filter.sum_ring[363]_reg

Not run or not checked
----------------------

* The five remaining violations in C (TNS -0.31 ns) were not worked on.
* The slack of the NCO endpoints in B and C was not reported on its own.
  It is only known to be above that of the last path in paths.rpt
  (+0.01 ns in B, +0.18 ns in C).
* The RTL of A and B was placed but not committed. Only C is in the
  repository.
* The lane-level bench, clock tree, routing, hold with a built tree, power
  and IR drop were not run.

The placed lane of this run is pictured in ``runs/pictures/mud_lane_place_7.png``.
