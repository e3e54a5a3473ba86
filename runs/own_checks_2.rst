Own checks 2: the routed lane
=============================

The project's own checks were run on the lane's final database
(``mud_lane_eco_1``, lane RTL of ada97aa, flow of d5eba3c). Products are in
``build/ownchecks/``.

======================== ====================================== ==========================
target                   run                                    result
======================== ====================================== ==========================
``scan-shift``           final lane netlist, 4 chains           PASS
``scan-shift-fault``     same netlist, chain 2 cut at flop 842  fails as required
``rc-fit``               grt estimate against the final lane    FAIL (miss, listed)
``margin-table``         stage reports of both levels           FAIL (top columns missing)
``flat-timing``          not run, no routed top                 not run
``idle-power``           not run on routed views                not run
======================== ====================================== ==========================

Scan shift
----------

The chain tracer first stopped on the final netlist, because hold repair
had put delay cells (``sg13g2_dlygate4sd*``) on some chain links and the
tracer followed buffers only::

   scan-chains: FAIL, chain 0 has 0 next flops after 1168 flops at net \\g_engine[1].u_engine.u_matched_filter.sum_ring[359]

With delay cells followed as well (036c126) it counts 1,682 or 1,683 flops
in each chain, 6,730 in all, and the bench shifts 256 bits through each
without an error::

   scan-shift: PASS, 4 chains, 1939 shift cycles at 40 ns

RC fit
------

For the 7,117 nets over 100 um, the flow's layer RC (``build/tech/rc.tcl``)
with global-route parasitics gives more capacitance than the extraction of
the routed lane::

   layer   nets  mean error  mean |error|  limit  result
   Metal1  3730  +24.1%      31.9%         10%    FAIL
   Metal2  1612  +24.4%      29.5%         10%    FAIL
   Metal3  1450  +27.2%      29.6%         10%    FAIL
   Metal4  205   +19.2%      29.5%         10%    FAIL
   Metal5  25    +5.1%       20.6%         10%    PASS

This agrees with the margin table, where setup reads 0.21 ns better after
extraction than at global route. The layer values were not changed, since
every stage would move with them. A net is assigned to the layer holding
most of its length, and 95 nets appear in only one of the SPEF files.

Margin table
------------

======== ======== ======= ======== ========
lane     place    cts     grt      routed
======== ======== ======= ======== ========
setup    -0.57    0.00    -0.02    +0.19
TNS      -13.02   0.00    -0.03    0.00
hold     -0.64    +0.05   +0.05    +0.02
======== ======== ======= ======== ========

The top has placement (+0.09 ns setup, -0.65 ns hold with ideal clocks)
and its clock tree (-0.10 ns, +0.05 ns) only, so the target fails on the
missing columns.
