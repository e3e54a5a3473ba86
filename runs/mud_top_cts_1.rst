Top on the frozen lane: placement, clock tree and global route
==============================================================

The top was placed on the routed lane's views (LEF and one Liberty view a
corner, ``build/mud_lane/abstract`` from ``mud_lane_eco_1``) and taken
through its clock tree. The top RTL is that of e817d21, which has the reset
on ``m_axis_tlast`` and the two-cycle product but not the adder tree change
of b634524. The runs are ``mud_place_2``, ``mud_top_cts_1`` and
``mud_top_grt_1`` in runs.csv. Timing is at the slow corner with 5% OCV and
placement parasitics.

Placement (R6)
--------------

With 2,000 x 1,300 um lanes the die is 4,600.32 x 3,129.84 um. The first
placement on these lanes read WNS -1.69 ns in ``u_decision_out``: a 16 x 16
product in one cycle took 9.75 ns from ``operand_previous[7]_reg`` to
``product[31]_reg``. With the product over two cycles (fc45c42) the top
placed at WNS +0.05 ns. The floorplan check reads::

   NOTE density: 0.263 mm2 of top cells in 2.879 mm2 of top region, 9.1%
   PASS channel/u_lane_0/north: 8.7 um to u_residual_buffer.u_bank_0.u_sram, 0 top cells, a plain channel (at most 30 um)
   PASS channel/u_lane_0/east: 590.4 um to u_lane_1, 1203 top cells, top region

Clock tree (R7)
---------------

``flow/top/cts.tcl`` hangs the four lane gates beside the root, balances
the lanes against the latency that their view gives (1.947 ns) with a chain
of nine buffers after the root for the top's own tree, moves the unit gates
up the tree, and hangs each SRAM's gate where its bank is clocked early. The
stage took about 55 minutes, most of it in trying taps for 39 gates::

   u_lane_0   clk 2.577 ns, registers 4.524 ns
   u_lane_1   clk 2.660 ns, registers 4.606 ns
   clk        1896 flops, mean 4.617 ns, 3.975 to 5.402 ns
   u_record_store.u_bank_0.u_sram on clknet_2_1_0_clk, bank clock 4.590 ns, -0.020 ns ahead of the flops
   WARNING: u_record_store.u_bank_0.u_sram is clocked outside the early window of 0 to 0.6 ns

=============================== ===========================================
figure                          after tree and repair
=============================== ===========================================
setup WNS / TNS (slow)          -0.10 ns / -0.28 ns
hold WNS (all corners)          +0.05 ns (791 hold buffers)
worst SRAM-input hold (slow)    -0.72 ns before repair, +0.10 ns after
hold cells at the seven banks   21
banks ahead of the flop mean    -0.02 to 0.48 ns (record bank 0 late)
clk spread at the top's flops   3.975 to 5.402 ns
lane registers through the top  4.52 to 4.61 ns (view latency added)
=============================== ===========================================

These figures use the view's single latency for each lane, not the lane's
own registers. By them the top misses the core skew target (0.6 ns) at its
own flops, with a spread of 1.43 ns, and one top flop at 5.402 ns lies over
the 5.1 ns insertion limit. Flat timing across both levels, which the
targets call for, needs the top's routed netlist and was not run.

Global route
------------

The first global route ran 50 further congestion iterations for over 35
minutes without clearing its overflow and was stopped. A diagnostic route
with three iterations gave a total overflow of 61 (Metal3 12, Metal4 2,
Metal5 47), all in the spine between the SRAM strips around x = 1,410 to
1,570 um, where the stream FIFO's select and clock nets meet the record
write data::

   Metal3          460539        111592           24.23%             1 /  0 / 12
   Metal5          908092        145410           16.01%             2 /  0 / 47
   Total          2416020        382080           15.81%             3 /  2 / 61

The stage now routes Metal2 to TopMetal1 with five congestion iterations.
That run (``mud_top_grt_1``) still did not end: after its five iterations
the router took the non-default rule off one clock net at a time, each time
with five more iterations, and every net it chose was a stream FIFO entry
clock, a record store hold clock or the ``stream_clk`` root in the spine::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: stream_clk_root11688
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_stream_in.u_fifo.gen_entry\[15\].entry_clk

It was stopped after 20 minutes with 13 rules taken off. A second
diagnostic route with the rule taken off all 102 clock nets but the
``clk`` root's gave the same picture, a total overflow of 67 (Metal5 60),
so the rules are not the cause. All 60 congested gcells of that run lie
between x = 1,300 and 1,600 um and y = 1,400 and 1,700 um, at the mouth of
the spine where the west pair of SRAM strips ends and the hub begins. The
placer put the stream FIFO there, towards the hub, and not at the west end
of the spine as the plan has it. The next run should hold the stream input
at the west end (a region or a fence) before it is routed again. The top
has no routed database, so its detailed route, GDS and sign-off run were
not done.
