Own checks 1: reset from X and scan shift
=========================================

We added two checks that the sign-off tool does not make, each with a fault
target that must fail. Both run in Icarus Verilog 13 with the PDK's cell
models (``sg13g2_stdcell.v`` with ``sg13g2_udp.v``) and SRAM models, where
``FUNCTIONAL`` is defined around the two SRAM model files only. Products go
to ``build/ownchecks/``.

==================== ============================================ ======================
target               run                                          result
==================== ============================================ ======================
``reset-x``          RTL at ``ada97aa``, 600 ``clk`` cycles       FAIL (miss, see below)
``reset-x-fault``    same bench, ``axil_rst_n`` released at 1 ns  fails as required
``scan-shift``       placed lane netlist, 4 chains, 1,837 cycles  PASS
``scan-shift-fault`` same netlist with chain 2 cut at flop 791    fails as required
==================== ============================================ ======================

Reset from X
------------

The bench (``tests/reset_x``) starts every register of ``mud`` at X, runs
``clk`` at 8.6806 ns and ``stream_clk`` at 10.4167 ns, and toggles
``axil_phase`` on every ``clk`` edge from time zero. All three resets are held
for 32 ``clk`` cycles and released together at 274.4 ns. Every other input is
0. For 600 ``clk`` cycles after the release it samples the ten control outputs
at the falling edge of ``clk`` (``s_axil_bresp`` and ``s_axil_rresp`` only
while their valid is high).

The check fails on the current RTL. ``m_axis_tlast`` is X in all 600 cycles,
while the other nine outputs are known in every cycle::

    reset-x: m_axis_tlast    unknown in 600 cycles
    reset-x: s_axil_awready  unknown in 0 cycles
    FATAL: tests/reset_x/reset_x_tb.sv:160: reset-x: FAIL, 600 of 600 cycles with an unknown control output

``m_axis_tlast`` is written in ``mud_decision_out`` by a process with no
reset, together with ``m_axis_tdata``, and keeps its power-up value until the
first decision word. ``m_axis_tvalid`` is low during that time, so a receiver
that ignores TLAST without TVALID sees no fault. The check still lists it as a
miss, because the control outputs must be known after reset. No RTL was
changed.

Icarus 13 cannot elaborate line 100 of ``mud_user_params.sv`` at ``ada97aa``
(the sum for ``entry_phase``, whose concatenations are indexed by the loop
variable). The target therefore compiles a copy in ``build/ownchecks/rtl/``
where that sum is written as ``(20'(phase_next[user]) << 4) +
20'($signed(frequency_next[user]))``, which gives the same 20-bit value. The
target stops with a failure if that line changes, instead of simulating an
unpatched or stale copy.

The fault run releases ``axil_rst_n`` 1 ns after time zero, before the first
``clk`` edge. Since the reset starts low with no falling edge, the AXI4-Lite
slave is never cleared. The target passes only if the bench fails and names
the slave's outputs::

    reset-x: cycle 1 after release, unknown: m_axis_tlast s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in
``build/mud_lane/place/mud_lane.v`` from ``scan_in[k]`` through the ``SCD``
pins to ``scan_out[k]``. Placement repair had put buffers on some links, and
the tracer follows those. Its lengths must equal the stitch lines of the place
log. Every chain is rooted at ``clk``. A clock change below is a link between
a flop on ``clk`` and one behind an engine's clock gate, or between the gates
of the two engines.

===== ====== ============= ============ ==========
chain flops  clock changes bits checked wrong bits
===== ====== ============= ============ ==========
0     1,581  48            256          0
1     1,581  65            256          0
2     1,581  132           256          0
3     1,581  168           256          0
===== ====== ============= ============ ==========

The bench holds ``test_mode``, ``scan_en`` and ``rst_n`` high and the other
inputs low, and shifts a different 16-bit LFSR sequence into each chain at
40 ns. The output is compared from the cycle equal to the chain length, so a
chain one flop longer or shorter fails. The run took about 2 minutes.

The engine gates are ``sg13g2_slgcp_1`` cells that ``test_mode`` opens. No bit
was lost at the clock changes in this netlist, which has no clock tree. A
netlist after ``lane-cts`` was not simulated, and there Icarus is expected to
lose bits until the cells' Q has a delay.

The fault copy ties the ``SCD`` pin of flop 791 of chain 2
(``g_engine[1].u_engine.scaled_i[1]_reg``) low, with the lengths taken from
the intact netlist. The target passes only if chain 2 fails and the other
three pass::

    scan-shift: chain 2, 1581 flops, 135 of 256 bits wrong
    scan-shift-fault: cut link in chain 2 caught

What was not run
----------------

* The placed netlist dates from 22:47 and was synthesized from the RTL before
  ``ada97aa``. The scan shift was not repeated on a lane placed from the
  current RTL, and ``make lane-place`` was not run here.
* Capture cycles, the top's chains (``scan_in[18:16]``) and the stream
  domain were not simulated.
* Neither target is in ``scripts/ci.sh``.
