Lane placement on the retimed lane RTL
======================================

This is run ``mud_lane_place_5`` in runs.csv, on the lane RTL of f35ca7e
with the flow scripts of that commit. The paths before are those of
``mud_lane_place_3``, whose slack, TNS and area ``mud_lane_place_4`` (the
Metal1 to Metal5 layer range) repeated. Timing is at the slow corner with
5% OCV, ideal clocks and placement parasitics.

Paths before
------------

================================================ ====== =====
path                                             worst  paths
================================================ ====== =====
``cfg_wdata`` port to ``u_gain_table.gain``      -0.44     10
``sine_delay`` to ``u_derotation.product_*``     -0.38      7
``symbol_held``, ``phase_held`` to
``u_matched_filter.product``                     -0.31      6
``cosine`` to ``u_rotation.product_ic``          -0.09      2
``regen_restart`` to ``u_regen.product``         -0.08      1
``axis_amplitude`` to ``scaled_q``               -0.03      1
================================================ ====== =====

The ``cfg_wdata`` path had no register at the lane port, although the RTL
has one. The netlist holds ``u_gain_table.gain_reg`` fed from the port,
so synthesis appears to have taken ``config_wdata[7:0]`` into the table as
a ROM address register and moved it to the table's output. The synthesis
log was not read for this.

Changes
-------

Every lane port was checked in the RTL. The ``seq_*``, ``res_*``, ``cfg_*``
and ``dec_*`` inputs go straight into registers, and ``sum_*``,
``cfg_rdata`` and ``dec_*`` are driven from registers. Only the gain lookup
broke this in the netlist.

* The gain store is gone. G(A) is looked up from the active amplitude at
  the matched filter, in the stage that loads ``limited_gain``. The store
  always held G of the stored amplitude (G(0) = 0 matches its reset
  value), so every soft decision is unchanged, and the table no longer
  sees the configuration port. This removes 256 flops.
* The matched filter registers its four taps and its axis select from the
  ring entry that moves into slot 0, so no decode sits in front of its
  multipliers.
* The regeneration registers its taps in the same way and clears its
  products after the multiply on the first visit, instead of clearing the
  taps.
* The derotation splits the carrier into its signed upper and unsigned
  lower six bits. Each half sums its two products in the product stage, and
  the rounding stage still adds two terms. The regeneration rotation keeps
  its four whole products (``SPLIT`` = 0).

Latencies are unchanged. A random and corner test of the split rotator
against the previous one over 400,000 inputs gave no mismatch, and fails on
a copy with one product swapped.

Figures
-------

========================== ============ ============
figure                     run 3        this run
========================== ============ ============
lane cells (no buffers)    53,509       54,493
flops                      6,578        6,324
WNS (ns)                   -0.44        -0.59
TNS (ns)                   -5.40        -21.54
hold, ideal clocks (ns)    -0.67        -0.66
design area (um2)          1,269,706    1,260,360
utilization                80%          80%
padded fill                not recorded 89.1%
========================== ============ ============

.. code-block:: text

   cells fill 71.9% of the rows (89.1% padded), target density 0.82
   [INFO RSZ-0038] Inserted 5224 buffers in 1145 nets.
   worst slack max -0.59
   tns max -21.54

The three target paths moved as follows. The ``cfg_wdata`` path is gone,
the matched filter products are at +0.01 ns or better, and the
regeneration products are at +0.26 ns. The derotation improved only to
-0.31 ns (``g_engine[1].u_derotation.low_q``).

================================================ ====== =========
path now                                         worst  endpoints
================================================ ====== =========
``regen_entry_slot[0]`` to engine 1
``u_soft_bank.fetch_target``, ``fetch_pending``  -0.59     40
``cosine`` to ``u_rotation.*``                   -0.41      7
``regen_entry_slot[0]`` to engine 1
``u_regen.window_ring``                          -0.38     16
``sine``, ``cosine`` to ``u_derotation.*``       -0.31     12
================================================ ====== =========

The worst paths start at the lane's schedule flop ``regen_entry_slot[0]``,
named ``g_engine[0].u_engine.fetch_address[6]_reg`` in the netlist. It
feeds both engines, and the path to engine 1 carries about 1.6 ns of
buffered wire (one ``buf_1`` drives 0.18 pF). The same path reached
-1.11 ns in engine 0 in the run below, so it follows the placement rather
than the logic depth. Each engine needs its own copy of the schedule
flops. The rotation products were at -0.09 ns before and are now at
-0.41 ns with the same logic.

Failed attempts
---------------

* The first version split the products of both rotators into eight
  registers each and kept the gain store with a lookup one cycle after the
  port register. It gave 57,438 cells, and global placement stopped with
  GPL-0301 (utilization 105.5% with padding). The flow has since dropped
  the padding above 90% padded fill, and runs.csv gives -0.17 ns for this
  RTL in a clean clone (``ci_clean_clone``). Those reports were not read
  here.
* The second version (f0eaf57, gain lookup at the matched filter, both
  rotators split with summed halves) gave 56,144 cells. The padded cells
  filled 90.4% of the rows, so the placement ran without padding and ended
  at WNS -1.11 ns and TNS -56.85 ns. The derotation split for the
  regeneration rotation was then dropped, which brought the padded fill
  back under 90%.

Not run or not checked
----------------------

The lane still misses the -0.43 ns target. The copies of the schedule flops
per engine were not tried. Clock tree, global routing, hold with a built
tree, power and IR drop were not run. The bench now folds ``single`` and
``axil_reset`` into ``registers``, so the top level has 10 runs, and all 10
pass. The 5 runs of the lane level pass as well.
