Top from placement to layout
============================

The top RTL of b634524 (frozen) was synthesized again and taken from its
floorplan on the routed lane's views (``build/mud_lane/abstract``, from the
lane's final database) through placement, clock tree and global route.
The runs are ``mud_place_3``, ``mud_top_cts_2``, ``mud_top_grt_2`` and
``_3`` in runs.csv. Stage timing is at the slow corner with 5% OCV, from the stage's
own estimates, and hold over all three corners.

Placement
---------

The first global route of the top (``mud_top_cts_1``) overflowed about 60
gcells at the mouth of the spine, where the placer had put the stream FIFO
and where every wire of the four west banks leaves the spine. Four
placements were tried before this one, each judged by a trial global
route of the placed database:

=========================================== ============ =================
placement                                   setup WNS    trial overflow
=========================================== ============ =================
FIFO held at the spine's west end (region)  diverged     not run
same, region over strips and spine          legalization failed
FIFO kept out of the mouth (20% density)    -6.32 ns     884
read-out fan-in held in the lower arm, no   -0.87 ns     not run
timing-driven placement, port buffers
FIFO held at the hub's west end, read       -1.30 ns     5 (Metal3 0.3)
registers at their banks (``mud_place_3``)
=========================================== ============ =================

The placer counts 0.153 mm2 of fixed area in every region, the same figure
for all three, so a region smaller than that diverges. In the third
placement the read-out's product logic, which has lost its module name,
was drawn 800 um into the hub and the product missed by 6.3 ns; the lower
arm now holds the read-out's whole fan-in (2,572 cells). Timing-driven
placement stopped in the resizer (RSZ-2008) once that group existed, and
the top is placed by wire length. The read registers of each bank are put
in front of its pins after global placement: left to the placer, the east
residual bank's registers sat 2 mm away behind eight wire buffers. Every
port has a buffer.

The trial routes used Metal3 at 0.5 and at 0.3 of its tracks reserved: on
the fourth placement 884 and 370 overflowing gcells. The top's global route
now reserves 0.3, since its cells fill 9% of the top region and Metal3 is
one of the spine's two horizontal layers.

The floorplan check on ``mud_place_3`` passes (303 items)::

   NOTE density: 0.264 mm2 of top cells in 2.879 mm2 of top region, 9.2%
   PASS channel/u_lane_0/north: 8.7 um to u_residual_buffer.u_bank_0.u_sram, 0 top cells, a plain channel (at most 30 um)
   PASS channel/u_lane_0/east: 590.4 um to u_lane_1, 3977 top cells, top region

.. image:: pictures/mud_place_3.png

Clock tree
----------

The clock tree stage now legalizes the buffers that it inserts at the root
and along the lane wires before a second pass, in which each gate more than
0.1 ns off its aim takes a new tap (17 did). In the first run the free
flops came 0.8 ns later at the end than when the gates chose their taps::

   clk        free flops mean   4.278 ns, 3.870 to 4.753 ns
   u_lane_0   clk 2.382 ns, registers 4.329 ns
   u_lane_3   clk 2.277 ns, registers 4.223 ns
   clk        1896 flops, mean 4.419 ns, 3.870 to 4.753 ns
   axil_clk    118 flops, mean 4.648 ns, 4.630 to 4.699 ns

==================================== ================= =================
figure (slow corner, placement RC)   ``mud_top_cts_1`` ``mud_top_cts_2``
==================================== ================= =================
clk flops                            3.975 to 5.402    3.870 to 4.753
lane registers (view latency)        4.52 to 4.61      4.22 to 4.33
banks ahead of the flop mean         -0.02 to 0.48     0.27 to 0.55
setup WNS after repair               -0.10             -0.07
hold cells at the banks              21                3
==================================== ================= =================

The stage reports hold -1.22 ns over three corners, on scan links from a
``clk`` flop into an ``axil_clk`` flop. ``axil_clk`` is a generated clock,
and with several corners loaded its latency at the fast corner takes the
slow corner's. Timed with the fast corner alone, the same database reads
hold 0.00 ns and setup +2.38 ns. These flop ranges use the lane view's
single latency; flat timing across both levels needs the routed top.

Global route
------------

The first route had no overflow after its first pass. Repair on global
route parasitics (``mud_top_grt_2``) ended at setup +0.04 ns, TNS 0, hold
-0.05 ns over three corners (-0.87 and -1.15 ns before repair). Five nets
broke the Liberty fanout limit of 8: the ``stream_clk`` tree net with 16
FIFO entry gates hung on it, three gated read-out clock nets, and a signal
net with a diode. The stage now splits each fanout violator's loads into
groups of at most 8 behind buffers of their own, and stops when the route
ends with overflow. ``mud_top_grt_3`` split the five nets and kept the
figures (setup +0.04 ns, hold -0.05 ns, no overflow) with no electrical
violation left.

Detailed route
--------------

Detailed route (``mud_top_drt_1``, 8 threads) placed 174,140 fill cells,
went from 7,674 violations in its first pass to none, ran one antenna round
and routed again, and ended after 27 minutes::

   router markers 0
   antenna violations 4

The four nets that still break the antenna ratio are
``residual_write_data[45]``, ``store_data[45]``, ``net4629`` and
``net5318``. The first ECO round mends them.

ECO and sign-off
----------------

The four antenna nets, the misses of the extracted top and the first
sign-off run of the routed top are in the record of the top's ECO rounds
and sign-off (``mud_top_eco_1`` to ``mud_top_signoff_1``).
