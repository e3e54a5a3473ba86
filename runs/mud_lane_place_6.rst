Lane placement with the regeneration schedule registered per engine
===================================================================

This is run ``mud_lane_place_6`` in runs.csv. The lane RTL of f93b0fe was
placed with one change, described below, using the flow scripts of that
commit. Timing is at the slow corner with 5% OCV, ideal clocks and
placement parasitics. WNS did not improve, so the change was reverted and
the RTL in the repository is still that of ``mud_lane_place_5``.

Cause
-----

In ``mud_lane_place_5`` the 40 worst endpoints started at the lane's
schedule flop ``regen_entry_slot[0]``. Synthesis merged it with the equal
register in engine 0, so it is named
``g_engine[0].u_engine.fetch_address[6]_reg`` in the netlist. The paths
into engine 1 carried about 1.6 ns of buffered wire before any logic.

.. code-block:: text

   2    0.01    0.10    0.36    0.36 v g_engine[0].u_engine.fetch_address[6]_reg/Q
   8    0.10    0.50    0.50    0.85 v fanout25757/X (sg13g2_buf_1)
   7    0.09    0.57    0.53    1.60 ^ place24804/X (sg13g2_buf_1)
   5    0.18    1.12    1.05    2.65 ^ place24802/X (sg13g2_buf_1)
                                -0.59   slack (VIOLATED)

Change
------

The lane now decodes ``regen_advance``, ``regen_restart`` and
``regen_entry_slot`` from ``cycle_next`` without a register and passes them
to each engine as ``regen_*_next``. Every engine registers them on its own
gated clock. The copies have different clocks, so ``opt_merge`` keeps them
apart, and the netlist holds ``fetch_address[6]_reg``, ``fetch_address[7]_reg``,
``regen_advance_reg`` and ``regen_restart_reg`` in both ``g_engine[0]`` and
``g_engine[1]``. The clock gate is open whenever ``pass_cycle`` moves, so
each copy equals the lane register it replaces and no latency changes.

The top-level bench (``signoff run signoff/mud.toml --only lock,design,bench``)
passed all 10 runs with the change.

Results
-------

========================== ============ ============
figure                     run 5        this run
========================== ============ ============
lane cells (no buffers)    54,493       54,739
flops                      6,324        6,330
WNS (ns)                   -0.59        -0.61
TNS (ns)                   -21.54       -10.79
hold, ideal clocks (ns)    -0.66        -0.67
design area (um2)          1,260,360    1,263,541
padded fill                89.1%        89.3%
buffers from repair        5,224        5,135
========================== ============ ============

The targeted paths are fixed. We read the placed database again with the
same SDC and placement parasitics and reported the worst path from each
copy and into the engine 1 endpoints of run 5. The engine 0 copy ends at
``u_nco.phase_ring``, on the same select and adder as the new worst path.

================================================== ======== ========
worst path                                         run 5    this run
================================================== ======== ========
into engine 1 ``u_soft_bank.fetch_target``         -0.59    +0.12
into engine 1 ``u_regen.window_ring``              -0.38    +0.26
from the engine 1 copy of the slot                 n/a      +0.21
from the engine 0 copy of the slot                 n/a      -0.17
from either ``regen_restart`` copy                 n/a      +0.66
================================================== ======== ========

The worst path is now a different one. It starts at ``active_set_reg``
and runs through the parameter select in ``u_user_params`` and the phase
adder into engine 0.

.. code-block:: text

   -0.61 active_set_reg -> g_engine[0].u_engine.u_nco.phase_ring[79]_reg
   -0.59 active_set_reg -> g_engine[0].u_engine.u_nco.phase_ring[78]_reg
   -0.35 active_set_reg -> g_engine[0].u_engine.u_soft_bank.fetch_target[18]_reg
   -0.35 g_engine[0].u_engine.u_matched_filter.limited_gain[9]_reg
         -> g_engine[0].u_engine.u_matched_filter.product_high[28]_reg

19 of the 20 violating register paths in paths.rpt start at
``active_set_reg``. Its output drives 0.13 pF, and a ``nor4_1`` in the
select takes 1.16 ns. This path is not in the 40 worst paths of run 5,
and its slack there was not read.

Not run or not checked
----------------------

* The RTL change was reverted because WNS went from -0.59 ns to -0.61 ns.
  The lane still misses the -0.43 ns target.
* The ``active_set`` path was not worked on. ``active_set`` is loaded from
  ``seq_set`` every cycle, so it cannot move to the gated engine clock
  without a closer look at the sequencer protocol.
* The lane-level bench, clock tree, routing, hold with a built tree, power
  and IR drop were not run.
