Closure run 7b: the top's ECO rounds again with unit gates moved up
===================================================================

Not a clean run. On a copy of closure run 7's build, at commit 704914f,
``make top-final top-handoff`` was started at 00:32:46 UTC on 2026-12-25.
704914f changes only ``flow/top/clock_balance.tcl``, which the top's first
and second ECO rounds read, so make kept every lane stage, the lane's
sign-off and the top's stages up to detailed route (their input hashes
matched) and ran again the two extractions that go by file dates, the
three ECO rounds, the final stage and the views (1,677 s). Then
``make flat-timing`` and ``signoff run signoff/mud.toml -j 8 --record``
(2,062 s) ran on it, and afterwards ``make rc-fit`` and
``make idle-power``. The lane's figures are closure run 7's.

Clock balance
-------------

The first round moved the residual buffer's held-sample gate
``u_residual_buffer.gen_held[0].u_held_gate`` up the tree, from
``clknet_4_4_0_clk`` to ``clknet_3_2_3_clk``, with its 8 leaves at +0.312
to +0.339 ns, predicted +0.015 to +0.042 ns. The second round moved the
held gates ``gen_held[1]`` of the record store (16 leaves, +0.190 to
+0.225 ns) and of the residual buffer (8 leaves, +0.213 to +0.235 ns) up
the tree, both to ``clknet_3_2_2_clk``. No leaf was lifted onto a gate's output.

Sign-off
--------

::

   mud: SIGNOFF OPEN mud (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Setup +0.286 ns (``u_axil_regs.ack_reg`` to ``ack_rdata[12]_reg``) and hold
+0.046 ns at every mode and corner, 308.15 mW, IR drop 0.098% (VDD) and
0.077% (VSS). The third round sized 7 drivers, sized 8 on its setup step
with no endpoint left under 0.05 ns, placed 43 hold delay cells and routed
199 nets again with no marker.

Own checks
----------

============== ========================================================
check          result
============== ========================================================
flat-timing    FAIL: core skew 0.615 ns at the slow corner against
               0.6 ns (closure run 7: 1.116 ns), 0.217 ns fast;
               insertion 4.469 ns; setup +0.017 ns at the slow corner
               (closure run 7: -0.054 ns), hold +0.068 ns; windows at
               slow: top -0.312 to +0.303 ns, lane 0 -0.161 to +0.267 ns,
               lane 3 -0.290 to +0.139 ns
rc-fit         FAIL as on closure run 7: the top's TopMetal1 (one net)
               -22.3% slow and -14.0% typical; every other layer passes
idle-power     PASS: 23.3 mW idle against 377.9 mW under load (6.2%),
               932,587 of 976,160 pins active in the idle window (95.5%)
============== ========================================================

A probe of the final top at the slow corner (mean of the top's flops
4.166 ns) found the late end in eight leaf delay buffers from the tree
stage, ``clk_leaf_delay6102`` to ``6107``, ``6206`` and ``6207``, at +0.270 to
+0.303 ns, which neither ECO round had reported late, and the early end
in one leaf that the second round had delayed, ``clk_balance_delay7164``,
at -0.311 ns. Round 2's repairs and its gate moves load the tree after its
balance, so the third round now balances once more (24a6895), not yet run.

.. figure:: pictures/mud_clock_tree_7b.png

   The top's ``clk`` tree of this pass (``scripts/clock_tree_picture.py``,
   counts in ``pictures/mud_clock_tree_7b.txt``).

.. figure:: pictures/mud_top_final_7b.png

   The routed top of this pass (``scripts/layout_picture.py``).
