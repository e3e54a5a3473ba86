Closure run 1: both levels rebuilt with the closure changes
============================================================

Both levels were built again from an empty build on a new machine (15
cores), with the RTL change that opens the clock gates in reset, the
per-corner layer RC table, the lane's balanced clock tree, the spaced SRAM
banks and the top placed and routed beside the lane's routing. This was not
one clean ``make signoff``: the stages were started by hand, in the order
that ``make signoff`` now follows, and several stopped on faults that were
fixed and run again. The rows ``mud_lane_place_9`` to ``mud_top_signoff_3``
in runs.csv belong to it.

Stage times
-----------

Wall times of the runs that completed, with other work on the machine at
the same time:

========================================================== ==========
step                                                       wall time
========================================================== ==========
lane synthesis, floorplan, grid and placement              4.3 min
lane clock tree (with the leaf balance)                    7.5 min
lane global route to the final views (route, ECO, views)   50 min
top clock tree, global and detailed route (plan views)     41 min
top first ECO round                                        about 19 min
top second and third rounds, final stage, GDS, hand-off    25 min
lane sign-off (``-j 4``)                                   49.5 min
top sign-off (``-j 10``)                                   31 min
========================================================== ==========

The lane's place took 4 minutes and its detailed route 18, far less than
the earlier record, and the top's clock tree 25 minutes, of which most
went to trying taps for its gates. On this machine a clean run would take
about 12 minutes to the lane's tree, then the lane's routing (50 min)
beside the top's placement and routing (41 min), the top's ECO rounds and
final stage (about 45 min) beside the lane's sign-off, and the top's
sign-off: about three hours in all. That is an estimate from these steps,
not a measured run.

Lane
----

The engine gates are hung on the taps at which their flops meet the aim,
and leaf nets more than 0.12 ns early get a buffer. At the lane's tree
stage (placement parasitics, worst corner)::

   ungated    1567 flops, mean 2.667 ns, 2.614 to 2.790 ns
   engine_0   2587 flops, mean 2.764 ns, 2.622 to 2.928 ns
   engine_1   2576 flops, mean 2.769 ns, 2.623 to 2.830 ns
   register spread 0.314 ns against a target of 0.40 ns: met

With the builder's tree alone the spread was 0.57 ns, and delaying the
ungated tree behind a buffer at the root instead (``mud_lane_cts_4``) left
0.555 ns and added 0.85 ns of insertion. The ECO first stopped on a
congested incremental route (GRT-0232, then DRT-0352 with
``-allow_congestion``), which came from the port buffers that it added at
the crowded inner corner. A trial of the ECO without them routed clean, so
the port buffers now go in at global route.

``mud_lane_signoff_5`` (1a00a92, ``--record``) ended SIGNOFF FAIL on
electrical alone, with 28 checks passing, drc, lvs, slack, antenna, ir,
gatesim and size among them::

   FAIL  electrical   13 of 19 items passed, 1619 s
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
        g_engine[0].u_engine.u_soft_bank.u_sram.u_sram/A_DOUT[21] 89.24 fF (at most 64)
   PASS  slack        42 of 42 items passed, 1621 s

Setup +0.068 ns, hold +0.049 ns, IR drop 0.069% on each rail, 73.2 mW on
the workload, 56,361 cells. The lane's ECO runs ``repair_design`` without
wire estimates (EST-0027), and it left these four SRAM outputs on long
routed wires. A buffer at each such output in the ECO is the fix; it has
not been written or run.

Top
---

The top's tree reached, at its stage, ungated ``clk`` flops from 4.124 to
4.678 ns, the lanes' registers at 4.246 to 4.282 ns through their view
(2.061 ns of latency), and the read registers of bank 0 of each store at
4.97 ns. Those two gates stand at the west end of the strips, and no tap
brought them nearer the aim of 4.35 ns. The leaf balance put 137 buffers
on early leaf nets and moved 27 late leaf buffers up.

Extracted before any ECO, the routed top read setup -2.32 ns and hold
-0.77 ns, against -0.31 and -0.17 ns at global route. The three ECO rounds
brought it to setup +0.05 ns and hold -0.14 ns over three corners in one
session. The second round stopped twice on antenna nets (one, then two
after five rounds, as rerouting moved the violation), and now leaves them
to the third round, which ended with none.

``mud_top_signoff_3`` (4a09c55, ``--record``) ended SIGNOFF FAIL. Slack
passed at every mode and corner (setup +0.032 ns from
``u_axil_regs.ack_reg`` at the slow corner, hold +0.049 ns at a port in
shift mode at the fast corner), as did drc, lvs, antenna, routing, clocks,
bench, coverage and the die-area goal. The netlist readers stopped on the
final netlist::

   ERROR rtl          0 of 1 items passed, 5 s
        error run: yosys exited with 1: .../layout/final.v:40945: ERROR: Cannot
        add cell `\clk_delay5673' because a signal with the same name was
        already created at .../layout/final.v:16494.7-16494.20!

so gatesim (final netlist), equiv, rtl, structure, crossings, power and ir
did not run, and parasitics found the same two nets without parasitics. The
top's tree stage numbered the delay chain's buffers and nets from one
counter with the same base name. Electrical failed on three pins: bank 3's
clock gate output at 345.1 fF and ``u_residual_buffer.held[117]_reg/Q`` at
315.1 fF against 300 fF, and ``residual_write_data[35]_reg/Q``. Levels
failed on the lane's FAIL.

Own checks
----------

================ ======================================================
check            result on this run
================ ======================================================
reset-x          PASS on the committed RTL; its fault case is caught
scan-shift       PASS on the lane (4 chains); its fault case is caught
rc-fit           FAIL (reports in ``runs/rc_fit/closure_run_1``); the
                 fault case is caught
margin-table     FAIL (``runs/margins/closure_run_1.txt``); the fault
                 case is caught
flat-timing      could not run: the SPEF reader found the pins
                 ``clk_delay5674:15`` and similar, because the top's
                 tree gave a net the name of an instance
scan-shift-top   could not run: the final netlist does not compile for
                 the same reason
idle-power       could not run: netlist build failed for the same reason
================ ======================================================

The same name clash fails the sign-off command's parasitics check at the
top (``clk_delay5673`` and ``clk_delay5674`` without parasitics). The top's
tree stage now names its nets apart from its buffers; that change has not
yet been run.

The rc-fit shows the lane's table as fitted from one run's lane alone: at
the slow and fast corner the lane is within 2% on Metal2 and Metal3 but
Metal4 reads +18.1% and Metal5 -19.4%, and the top reads Metal2 +12.6%,
Metal4 +10.2% and Metal5 -45.6%. The typical corner reads about 11% higher
than the other two at both levels, which the table's corner scaling does
not explain and has not been traced.

The margin table's worst steps, from each stage to the extracted routed
database before any ECO (slow corner)::

   mud_lane  setup  grt    -0.169   margin 0.20  PASS
   mud_lane  hold   grt    -0.239   margin 0.05  FAIL
   mud       setup  grt    -3.280   margin 0.20  FAIL  u_adder_tree.record_i[3]_reg/D
   mud       hold   grt    -1.995   margin 0.05  FAIL  u_record_store.u_bank_3.u_sram/A_ADDR[7]

The top's global route is far too optimistic on the record store's paths
into the adder tree. The table fitted on the lane lowered the capacitance
of Metal2 to Metal4 by about a fifth, which the top's long wires do not
bear out.

.. image:: pictures/mud_top_final_2.png

.. image:: pictures/mud_lane_final_2.png
