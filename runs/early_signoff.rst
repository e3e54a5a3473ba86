Early sign-off of mud_lane and mud
==================================

``signoff run --early`` reads the committed SDC in every mode and corner
with ideal clocks. The lane ran on its placed database and the top on its
synthesized netlist with the provisional lane views
(``-D lane_views=build/mud/provisional``).

Lane
----

The first run failed eight ``sdc`` items, all of one kind::

  fail driver/func: clk, scan_in[0], scan_in[1] and 2 more: driven by sg13g2_buf_2, and no [[timing.port]] gives its driver
  fail input_delay/shift: cfg_field[0], cfg_field[1], cfg_set and 64 more: no [[timing.port]] gives input_ns

signoff/mud_lane.toml named the exchange budgets for functional mode only,
and gave the clock, scan and test ports no entry. Every lane port now has an
entry with its driver, load and budget in both modes (exchange ports 5.9 ns,
``rst_n`` 3.0 ns, scan ports 4.3 ns in functional and 15 ns in shift mode).

Top
---

The first run failed seven ``sdc`` items. Five were ports with no entry
(clocks, resets and test ports, and every functional port in shift mode,
where the locked budgets do not apply), mended as for the lane. The other
two were::

  fail derate/func: u_lane_0, u_lane_1, u_lane_2 and 1 more: derated 5%, with a typical view only (at least 10% each way)

The provisional Liberty views give the lane's port budgets, the same at
every corner, so they count as a view that is typical only. The SDC now
derates the ``mud_lane`` cell by 10% each way.

============ ======================== ========================
level        before                   after
============ ======================== ========================
mud_lane     FAIL: sdc (12 of 20)     PARTIAL: lock, constrained, exceptions, sdc pass
mud          FAIL: sdc (16 of 23)     PARTIAL: lock, constrained, exceptions, sdc pass
============ ======================== ========================

The top run notes that the three resets are timed by ``set_max_delay``
alone, with no port budget, as intended. Placement reads N/A in both, since
this kit needs no taps.

Open
----

* The top passes only on a netlist whose ``mud_lane`` parameter override was
  removed by hand. On the netlist as ``make synth-top`` writes it the run
  fails in ``sdc``, ``constrained`` and ``exceptions`` with ``STA-0171``.
* With the lane abstract's own Liberty views
  (``-D lane_views=build/mud_lane/abstract``) OpenROAD crashed (signal 11
  in ``FindRegClkPins``) after warning that every bus pin of the LEF is
  missing from the Liberty cell, whose pins are written as ``cfg_field\[0\]``.
* Crossings, slack and every layout check were not run.
