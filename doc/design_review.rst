Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was read against the plan later. Each row below is
a failing case that held for the plan, the fix now in the specification, and
the test or run that shows it. The status column says what has been run.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - high
     - With no record queued the lane gates and SRAM clocks were off, so
       parameter writes after reset were lost, a streaming record was never
       stored and the last record's 2,048 decision words stayed in the banks.
     - A lane gate is open while a record runs, while decisions remain and
       around each configuration access. Parameter registers have no gate of
       their own. Each SRAM is gated on its own accesses.
     - Bench run ``test=registers``: both sets written while idle, one
       record, all 2,048 words compared, then ``STATUS`` idle. Gate closure
       is not visible at the ports, and is judged by the power check.
     - passes (bench, 10 runs)
   * - R2
     - high
     - ``stream_rst_n`` alone cleared only the FIFO write pointer, so the
       core read stale entries and joined two records. ``rst_n`` alone was
       the mirror case, and ``s_axis_tready`` stayed high with the core in
       reset.
     - Either reset clears both FIFO sides, the packer and the partial
       record. ``s_axis_tready`` is low until both domains are out of reset.
       A cut record is dropped.
     - Bench runs ``test=stream_reset`` and ``test=core_reset``: each reset
       alone at 32 cycles, swept over a pointer transfer, then two records.
     - passes
   * - R3
     - medium
     - Ready bits under ``axil_rst_n`` outlived a core reset, so a record ran
       with cleared parameters and no error.
     - Ready bits sit in the core domain and are cleared by ``rst_n``. A
       status bit reports the core reset. A write whose target enters reset
       before it lands gets SLVERR.
     - Bench runs ``test=core_reset`` and ``test=write_reset``.
     - passes
   * - R4
     - medium
     - ``axil_phase`` stuck high let the gate pass every core edge, so the
       AXI4-Lite slave ran at 115.2 MHz and could take a write twice.
     - The gate enable is a core toggle that ``axil_phase`` only aligns,
       so two consecutive edges are never passed. A sticky status bit
       records a disagreeing phase.
     - Bench run ``test=phase``: ``axil_phase`` high for 20 cycles in mid
       traffic, protocol assertions hold, ``PHASE_ERROR`` sets.
     - passes
   * - R5
     - high
     - The lane outline was drawn from post-repair area while 52% is
       measured at RTL freeze. 0.40 mm2 of cells at 1.6:1 gives a 1,468 um
       edge, short of the 1,569 um pair of banks.
     - The outline is set from the routed lane at RTL freeze, with the long
       edge kept at 1,590 um or more, growing towards 1.8:1 for a smaller
       lane.
     - First lane synthesis and first full pass, floorplan check report.
     - closed: the outline is 2,000 x 1,300 um (1.54:1) at RTL freeze, and
       the routed lane fills 53.0% of its core with 1.063 mm2 of cells and
       0.300 mm2 of SRAM (runs/mud_lane_route_1.rst)
   * - R6
     - medium
     - A 660 um band made 790 um arms and a top region at 11% density.
     - Band about 520 um, arms about 590 um, block about 3,790 x 2,520 um.
     - First top placement: top-region density and lane gaps.
     - measured: 11.9% top-region density and 8.7 um lane-to-strip gaps on
       the trial lane (runs/mud_first_placement.rst); on the frozen lane
       outline 9.1% density in 2.879 mm2 of top region, gaps 8.7 um, arms
       590.4 um (runs/mud_top_cts_1.rst)
   * - R7
     - medium
     - SRAM input hold is 1.05 to 1.38 ns at the slow corner with real
       slews, about 150 delay cells a bank beside the read registers.
     - Hold from the Liberty, SRAMs clocked up to 0.6 ns early, rows kept
       along every pin edge, bit mask tied high.
     - Post-CTS hold report at the slow corner to every SRAM input, with the
       count of hold cells.
     - measured: lane worst SRAM-input hold -0.71 ns before repair, +0.06 ns
       after, 234 cells at the two banks; at sign-off after routing the lane
       bank 0 missed by 0.141 ns until its clock gate was moved beside the
       bank (ECO, then +0.023 ns over all endpoints,
       runs/mud_lane_route_1.rst). Top: -0.72 ns before repair, +0.10 ns
       after, 21 cells at the seven banks, record bank 0 clocked 0.02 ns
       late (runs/mud_top_cts_1.rst)
   * - R8
     - high
     - Symbol 255's pulse ends up to 36 samples plus the offset after sample
       3,071, so the last symbols never completed and word 63 kept the
       previous record.
     - Every pass runs to sample 3,122 with zero residual past the record,
       and the last partial word is written. The largest offset is 15.
     - Bench run ``test=offsets``: two records, users at offset 15, every
       symbol compared with the model.
     - passes
   * - R9
     - medium
     - The read-out sent soft pseudo-symbols, whose signs follow the running
       product of the data.
     - The read-out sends ``d[k]`` from consecutive pseudo-symbols, with
       symbol 0 referred to +1.
     - Model test on a clean single user (signs against the data bits) and
       the bench's bit-exact comparison of every output word.
     - bench passes. The model test passes for every symbol whose pulse
       peak lies in the record, and fails on symbols 254 and 255 (listed)
   * - R10
     - medium
     - With one read per word the odd sample reached the engine 9 cycles
       after its read, against the limit of 6.
     - Each residual word is read once for each sample, 5 cycles to the
       engine input register for both.
     - RTL assertions on the broadcast timing and on the add-back alignment,
       and the bit-exact comparison, which fails on either sample.
     - passes
   * - R11
     - medium
     - A 3-engine lane needs 3 banks and 19 SRAMs, which neither the outline
       nor the SRAM count allows.
     - ``ENGINES`` = 3 needs a new floorplan and review, and is taken only
       if a 2-engine lane synthesizes under about 14,000 cells.
     - First synthesis cell counts, lane and block.
     - decided: ``ENGINES`` = 2 (runs/first_synthesis.rst)

Cases read against the plan
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - S1
     - high
     - A stream reset dropped a partial record whose set was ready, and the
       next record in that buffer started at once with the old parameters.
       Nothing cleared a ready bit after use.
     - A ready bit clears when its record's stage 3 ends. A dropped record
       sets ``DROP``, clears every unstarted ready bit and holds new starts
       until software clears ``DROP``. A record cut by ``stream_rst_n`` is
       dropped from its first taken beat on, because the stream FIFO's
       write pointer is cleared only after the core has seen it. A record
       whose ``tlast`` was taken is either kept, or dropped and counted
       once.
     - Bench runs ``test=stream_reset`` (cuts in mid-record and after the
       final beat of complete, long and short records),
       ``test=drop_boundary`` (cuts from 0.1 ns after the first beat, each
       followed by a record that must not start with the cut one's set) and
       ``test=framing``: ``DROP`` set and counted once, no start until
       cleared, then records compared.
     - passes on the ECO's RTL (bench, 12 runs)
   * - S2
     - high
     - An asynchronous assertion of one reset cleared the flops that drive a
       crossing one by one, so live logic of another domain could take a
       partial configuration write or a partial FIFO state.
     - A crossing request and its acknowledgement are taken from the
       second and third stages of their synchronizers, so a first stage
       feeds only its second. A reset that clears logic of another domain,
       ``s_axis_tready`` included, reaches it through a synchronizer in
       both edges. Response data are not reset.
     - Bench runs ``test=registers`` (``axil_rst_n`` after a write's and a
       read's address), ``test=write_reset`` (``rst_n`` at every cycle
       offset around a write, against a ``STATUS`` read in thirds of a
       cycle, and alone at 15% to 85% of a ``stream_clk`` period) and
       ``test=stream_reset``, the check in every run that
       ``s_axis_tready`` moves only on ``stream_clk`` edges, and
       ``make crossing-x``, which drives the first stage of each AXI4-Lite
       crossing unknown for one cycle as a reset cuts the transfer.
     - passes on the ECO's RTL (bench, 12 runs, and ``make crossing-x``);
       on closure run 15's ECO'd top the crossings check, gatesim and
       equivalence with the ECO's netlist and RTL pass
       (``mud_eco_signoff_3``)
   * - S3
     - high
     - ``rst_n`` reset the ``axil_clk`` toggle, so a core reset stopped
       ``axil_clk`` with the ready outputs high and hung the bus.
     - The toggle has no reset and aligns from ``axil_phase`` alone, so
       ``axil_clk`` runs through a core reset and the slave answers SLVERR.
     - Bench run ``test=write_reset``: writes during ``rst_n`` get SLVERR,
       never a hang.
     - passes

Closure review
--------------

These cases were read against the closure plan after the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - C1
     - high
     - A skew budget split as 0.30 ns a lane, 0.30 ns in the top and means
       within 0.10 ns keeps every rule while one lane's late group and
       another's early group spread 0.80 ns.
     - One window around the top's aim: every core register, the lanes'
       through their views, within 0.25 ns of it at each corner, with
       0.10 ns left for the views' latency moving against the top's wires.
     - ``make flat-timing`` at the slow and fast corner, with the window
       of each lane and of the top.
     - passed on closure run 9: core skew 0.466 ns at the slow corner and 0.222 ns fast, every window inside 0.25 ns at both corners (top -0.175 to +0.177 ns, lanes -0.237 to +0.230 ns at slow, ``runs/closure_run_9.rst``); failed on closure run 10 on the top's window alone (-0.156 to +0.307 ns at slow; core skew 0.463 ns, ``runs/closure_run_10.rst``); passed again on closure runs 11 and 12 after the clock balance gained its tree-buffer step: core skew 0.393 and 0.425 ns at slow, 0.182 and 0.190 ns fast, the top's window -0.153 to +0.190 and -0.148 to +0.158 ns, the lanes within -0.215 to +0.210 ns (``runs/closure_run_11.rst``, ``runs/closure_run_12.rst``); failed on closure run 13 (core skew 0.642 ns, every lane's window -0.32 to +0.32 ns at slow), where the lane's ECO gave nine flops on one slow leaf net a slew buffer each, and passed on its continuation 13b with the leaf's driver sized up instead: 0.417 ns at slow and 0.244 ns fast, the top's window -0.142 to +0.241 ns and the lanes' -0.175 to +0.164 ns (``runs/closure_run_13.rst``); closure run 2 had read 0.800 ns
   * - C2
     - high
     - Opening every core gate in reset would include the ``axil_clk``
       gate, so during ``rst_n`` alone ``axil_clk`` would run at
       115.2 MHz, take a held ``awvalid`` twice and lose a ``bvalid`` to a
       master holding ``bready``. Opening only the lane gates would leave
       the top's other gates shut on random state.
     - Every core gate but the ``axil_clk`` gate opens with the
       synchronized core reset, and the ``axil_clk`` toggle keeps no reset.
     - Bench run ``test=pass_reset`` (``rst_n`` alone during back-to-back
       writes with ``bready`` high: one response per write, SLVERR inside
       the reset), the AXI4-Lite checker's rule that the slave's outputs
       change only on ``axil_clk`` edges, and gatesim from every start at
       both levels.
     - bench passes (``pass_reset``, checker); gatesim from every start passes on the final lane (``mud_lane_signoff_8``) and on the final top (``mud_top_signoff_4``)
   * - C3
     - high
     - Margins taken over each stage's worst endpoints alone pass a path
       that had +0.04 ns at global route and -1.02 ns once extracted.
     - The correlation follows each stage's worst endpoints and
       extraction's worst endpoints together, and reports apart the
       endpoints whose paths a later repair changed.
     - ``make margin-table`` on three full runs.
     - open: fails on closure runs 10 to 13 at both levels (and on runs 8 and 9 before), four attempts at the causes at the top and three in the lane: fitted resistance, repeaters on long top wires and planned lane latency (closure run 10); a drive rule for weak gates on long wires, late tree buffers moved up and a refitted table (closure run 11), which brought the lane's setup steps after the tree to -0.428 and -0.212 ns; planned clock gate latency at the top's placement and the drive rule after the tree hangs its gates (closure run 12); the planned gate latency in the lane's placement and a buffer beside weak gates with no drive-2 cell (closure run 13), which brought the lane's placement setup step from -2.269 to -0.742 ns and the top's setup steps to -1.130, -0.724 and -0.755 ns (``runs/margins/closure_run_13.txt``); the hold steps after the tree still miss at both levels, from the tree stage's branch-wise estimate error; figures, causes and next steps in ``signoff/pending``
   * - C4
     - medium
     - One RC table for every corner against corner-scaled extraction
       (capacitance about 1.12 at slow and 0.88 at fast) cannot lie within
       10% at both corners.
     - A value per layer and corner (``set_layer_rc -corner``), each
       corner compared with its own SPEF.
     - ``make rc-fit`` at every corner of both routed levels.
     - capacitance passed on closure runs 8 and 9 (every layer of both levels within 2.3% at every corner, ``runs/rc_fit/closure_run_9``); closure run 10, the first with resistance fitted and checked, fails on resistance (lane Metal1 +14.5%, top Metal2 +16.9% and Metal5 -10.7%) and on the top's one TopMetal1 net, capacitance elsewhere within 5.4% (``runs/rc_fit/closure_run_10``); closure runs 11 and 12, on the table fitted again, fail on the top's TopMetal1 resistance alone (+73.3% on two nets, +41.6% on three); closure run 13, with TopMetal1 resistance from the extraction rules, fails on the top's TopMetal1 capacitance alone (+15.3% on its one net, resistance -7.0%), every other layer of both levels within 10% in capacitance and resistance at every corner (``runs/rc_fit/closure_run_13``); closure run 2 had failed on Metal1 and the top's Metal5
   * - C5
     - medium
     - The measured critical path alone took about four hours, so a clean
       run would overrun five hours and three runs could not share one
       working day.
     - The top is placed and routed beside the lane's routing on the
       lane's views after its clock tree, the lane's sign-off runs beside
       the top's ECO rounds, and the own checks beside the top's sign-off.
     - Wall time of each clean ``make signoff`` in ``runs/``.
     - clean runs take 2 h 14 min to 2 h 18 min to both sign-offs and 2 h 42 to 2 h 44 min with the own checks (closure runs 7 and 8); closure run 9, beside trials, 2 h 31 min to both sign-offs; closure run 10, 1 h 58 min to both sign-offs and 2 h 23 min with the own checks; closure run 12, beside closure run 11's second part, 2 h 16 min to both sign-offs
