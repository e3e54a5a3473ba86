# Dragonfish-MUD

Dragonfish-MUD is a 32-user GMSK parallel-interference-cancellation
multiuser detector for the AIS band, on IHP SG13G2 with a 115.2 MHz core
clock. It takes one collided slot record at a time from the channelizer
(3,072 samples of 10-bit I/Q on AXI4-Stream), runs three cancellation
stages over it and sends 8-bit soft decisions for 256 symbols of each user
to the HDLC deframer. Software sets each user's amplitude, phase, frequency
and timing over AXI4-Lite. Four copies of the hardened lane `mud_lane` (two
engines, eight users, two soft-symbol SRAMs) sit at the corners of the top
`mud`, which holds the record store, the residual buffer, the adder tree,
the sequencer and the registers, 15 SRAMs in all.

<img src="runs/pictures/mud_top_eco_15b.png" width="480" alt="Routed top with the reset-crossing ECO, closure run 15">

*The routed top of closure run 15 with the reset-crossing ECO (its second
run): the lanes at
the corners, the record store and residual buffer strips (blue) along the
central band, and the top's cells in the spine, the hub and the arms.*

The block is **not signed off**. Closure run 15, a clean `RECORD=1
RELEASE=1 make signoff` of the committed design at 8524be7, ends the lane
SIGNOFF PASS (its release run too) and the top SIGNOFF OPEN on its mutant
score alone, with flat timing, idle power, scan shift and reset-x passing.
The delivered top carries the reset-crossing ECO (section Reset-crossing
ECO), run on closure run 15's build. Its sign-off (`mud_eco`) ends
SIGNOFF OPEN on the mutant score alone (22 of 30 caught against 26): every
other check passes, equivalence with the ECO's netlist and with its RTL,
setup and hold in every mode and corner, and the frozen ports, pins and
outline among them, and flat timing, idle power, scan shift, reset-x and
crossing-x pass on it. The stage margin table, the RC fit and four model
tests fail (section Open items).

## Targets and results

Figures come from closure run 15, a clean run of the committed design, and
the rows marked ECO from the reset-crossing ECO on its build (table
`runs/runs.csv`, records in `runs/`). Release 1.0's figures and the runs on main since are in
`runs/history.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| records through three stages | at most 90,000 cycles | 75,528 cycles | `mud_top_signoff_21` (bench figure), 8524be7 |
| bench runs, self-checking against the model | all pass | 12 of 12 runs at `mud`, 6 of 6 at `mud_lane` | `mud_top_signoff_21`, 8524be7; `mud_lane_signoff_22`, 8524be7 |
| coverage of lines and branches | 90% | `mud` 99.4% and 98.4%, `mud_lane` 99.1% and 98.6% | `mud_top_signoff_21`, 8524be7; `mud_lane_signoff_22`, 8524be7 |
| mutants caught | 85% of 30, 70% of 20 in control | `mud` 80% (24 of 30, open), 70% (14 of 20); `mud_lane` 86.7% (26 of 30), 70% | `mud_top_signoff_21`, 8524be7; `mud_lane_signoff_22`, 8524be7 |
| gate-level bench from random starts | every start passes | passes at both levels on the synthesized and final netlists | `mud_top_signoff_21`, 8524be7; `mud_lane_signoff_22`, 8524be7 |
| clocks and modes | `clk` 8.6806 ns, `axil_clk` 17.3611 ns, `stream_clk` 10.4167 ns; uncertainty 3% for setup, 50 ps for hold; func and shift at 25 MHz | timed in both modes at the slow, typical and fast corners with 5% OCV (rows below) | `mud_top_signoff_19`, `mud_lane_signoff_22`, 8524be7 |
| lane sign-off, whole run | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed; its release run passes (30 checks, `mud_lane_release_3`) | `mud_lane_signoff_22`, 8524be7 |
| lane setup and hold at sign-off, every mode and corner, extracted | not negative | setup +0.284 ns, hold +0.040 ns | `mud_lane_signoff_22`, 8524be7 |
| lane utilization at RTL freeze | 52%, which fixes the outline | 53.0% of the core, first routed on the frozen outline; 53.3% now (1,370,456 um2 of cells and banks in 2,573,316 um2) | `mud_lane_eco_1`, d5eba3c; `closure_run_15_mud_lane_eco`, 8524be7 |
| lane cells | about 56,500 (113,000 planned in the sign-off size check) | 56,498 | `mud_lane_signoff_22`, 8524be7 |
| lane die area | at most 2,601,000 um2 | 2,600,850 um2 (2,000.16 x 1,300.32 um) | `mud_lane_signoff_22`, 8524be7 |
| lane power on the workload | | 74.27 mW (sign-off's power figure) | `mud_lane_signoff_22`, 8524be7 |
| lane register spread at its clock tree stage | 0.40 ns | 0.265 ns; longest leaf net 192.3 um | `closure_run_15_mud_lane_cts`, 8524be7 |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: every check passes (29) but the mutant score (24 of 30 caught against 26, open); its release run fails on it alone | `mud_top_signoff_21`, `mud_top_release_3`, 8524be7 |
| top setup and hold at sign-off, every mode and corner, extracted | not negative | setup +0.476 ns, hold +0.068 ns | `mud_top_signoff_21`, 8524be7 |
| top with the reset-crossing ECO, whole run (ECO) | SIGNOFF PASS | SIGNOFF OPEN: every check passes (31) but the mutant score (22 of 30 caught against 26, open) | `mud_eco_signoff_3`, 675476a |
| top with the ECO, setup and hold, every mode and corner (ECO) | not negative | setup +0.025 ns, hold +0.051 ns | `mud_eco_signoff_3`, 675476a |
| port budgets | stream in 4.7 ns, decisions out 3.5 ns, AXI4-Lite in and out 8.7 ns | in the SDC of both modes; every port path inside the top's sign-off slack | `mud_top_signoff_21`, 8524be7 |
| top cells | about 11,000 | 9,160 after synthesis (sign-off's figure) | `mud_top_signoff_21`, 8524be7 |
| block cells | about 79,000 in the requirements; about 235,000 after the corrected plan | 235,105 (4 x 56,488 logic cells + the top's 9,153, sign-off's figure) | `mud_top_signoff_21`, 8524be7 |
| block die area | at most 14,399,000 um2 | 14,398,266 um2 (4,600.32 x 3,129.84 um) | `mud_top_signoff_21`, 8524be7 |
| SRAMs | 15 | 15: seven in the top, two in each lane | closure run 15, 8524be7 |
| plain channels between lanes | at most 30 um | 8.7 um between a lane and the SRAM strip beside it, with no top cells (the top's floorplan check, which the closure runs do not repeat) | `mud_place_3`, 0d107b6 |
| static IR drop, each rail | 2% in all: 1.2% lane, 0.8% top | worst rail 0.075% in the lane, 0.081% in the top; 0.156% summed | `mud_lane_signoff_22`, 8524be7; `mud_top_signoff_21`, 8524be7 |
| core skew, every core register of the block, flat timing | 0.6 ns at slow and fast | 0.371 ns at slow, 0.221 ns at fast, every register within 0.25 ns of the aim | `make flat-timing`, closure run 15, 8524be7 |
| insertion delay through the hierarchy | 5.1 ns | 4.584 ns at slow, 1.996 ns at fast | `make flat-timing`, closure run 15, 8524be7 |
| per-layer RC fit, nets over 100 um | 10% at every corner, both levels | every layer of both levels within 10% in capacitance and resistance but the top's TopMetal1 capacitance, -12.2% on its one net (open) | `make rc-fit`, closure run 15 (`runs/rc_fit/closure_run_15`), 8524be7 |
| stage margins | each step inside its stage's margin on the last three full runs | fails at both levels (open); closure run 15 repeats closure run 14's figures: the top's setup steps at placement and tree pass (-0.046 and -0.129 ns), its global-route step is -0.327 ns, the lane's -0.649, -0.512 and -0.124 ns, and the hold steps after the tree -0.11 to -0.34 ns | `runs/margins/closure_run_15.txt`, 8524be7 |
| idle power against load, standard cells | at most 15% | 6.5%, 95.2% of pins active in the idle window | `make idle-power`, closure run 15, 8524be7 |
| scan shift through every lane chain | every chain shifts | passes on the 4 chains; the fault case fails as required | `make scan-shift`, closure run 15, 8524be7 |
| scan shift through the top's chains | every chain shifts | passes on the 3 chains; the fault case fails as required | `make scan-shift-top`, closure run 15, 8524be7 |
| no control output unknown after reset (Icarus) | none | passes; the early-release fault case is caught | `make reset-x`, closure run 15, 8524be7 |
| clean `make signoff` | within about five hours | 1 h 59 min to both recorded sign-offs, 2 h 40 min (9,604 s) with the own checks and both release runs, from an empty build, without the reset-crossing ECO | closure run 15, 8524be7 |

The lane's planned size was corrected after first synthesis. An engine
needs 16 multipliers to keep one user-sample a cycle, and `ENGINES` is at
its lowest accepted value (specification, section RTL freeze), so the
requirement's estimate of 79,000 cells stands beside the measured figure.

## Open items

Each but the last stands in `signoff/pending` with its best figure, cause
and attempts; the last is a weakness seen in the ECO's runs, with no check
of its own.

- Mutants at `mud`: 24 of 30 caught against 26 (14 of 20 in control logic,
  which passes), after four attempts. The access and gating rules that four
  survivors break are now in the specification, but checking them needs
  assertions bound inside the design, which sign-off's design check
  refuses (`tb/README.rst`). Five of the six survivors are registers left
  without reset or a valid flag stuck, which no run shows at a port.
- Model: 4 of 19 model tests fail. Stage 3 is no better than stage 1 with
  32 users of comparable amplitude, and the signs of `d[254]` and `d[255]`,
  whose pulse peaks lie past the record, fail for three single users
  (`doc/model.rst`).
- Stage margins: the margin table fails at both levels. On closure runs 14
  and 15, the first with every stage repairing to its margin, the top's
  setup steps at placement and tree came inside their margins, while its
  global-route step, the lane's setup steps at placement and tree and the
  hold steps after the tree at both levels still miss. Two more full runs
  of the present flow are still to come.
- RC fit: the top's TopMetal1 capacitance reads -12.2% on its one net over
  100 um with the extraction rules' value (+15.3% with the measured one),
  after four attempts at the table. With one to three nets the layer's
  mean is one net's error, and its neighbours decide it.
- Mutants of the reset-crossing ECO's RTL: its changed text redraws the
  sample to 22 of 30 caught (14 of 20 in control logic). A stronger bench
  check caught one new survivor; the other, `u_axil_regs.ack_first` left
  without reset, changes no specified behaviour (`signoff/pending`).
- The top's own flow (`flow/top/`) repairs hold with the three corners in
  one session, where the fast view takes `axil_clk`'s source latency from
  the slow corner. The ECO's first run showed -1.55 ns of hold there on
  paths from `clk` into `axil_clk` registers that have no miss with the
  fast corner alone, so the top's hold repair may carry delay cells that no
  single corner needs (such as the seven on `ack_rdata[5]` to
  `s_axil_rdata[5]`). The released top's flow was not changed; the ECO's
  rounds time one corner a session.

## Reset-crossing ECO

The committed RTL of the top is frozen, so the mend of five reset-crossing
faults in `mud_stream_fifo`, `mud_stream_in` and `mud_axil_regs` (design
review cases S1 and S2) comes as an ECO. `eco/reset_crossings.patch` holds
the RTL change and the bench runs that fail on the committed RTL (the
fault `frozen_rtl` of `signoff/mud_eco.toml` puts that RTL back, and
`make crossing-x-fault` runs the four-state check on it). The logic ECO
(`scripts/eco_patch.py`) copies the changed cones into closure run 15's
routed top: every register, gate, macro or port input whose cone gives
other values over random patterns, reads other leaves, or is too rarely 0
or 1 to tell (238 of 9,421, 681 cells copied). It adds four registers,
removes two and routes the changed nets again. Two timing rounds then
repair on the extraction of the stage before, setup with the slow corner
alone and hold from sessions with the fast corner alone, since with
several corners loaded the fast view takes `axil_clk`'s source latency from
the slow corner (`runs/closure_run_15.rst`, section The second ECO run).

The ECO's own sign-off (`signoff/mud_eco.toml`, `make eco-signoff`) on
that build:

| check | result |
|---|---|
| whole run | SIGNOFF OPEN, 31 checks passed; open: mutants (`mud_eco_signoff_3`, 675476a) |
| setup and hold, every mode and corner, extracted | pass: setup +0.025 ns, hold +0.051 ns |
| frozen ports, pins, pin order and outline | pass |
| equivalence with the ECO's synthesized netlist, and of the final netlist with the ECO's RTL | pass |
| slew, capacitance and fanout | pass |
| crossings, structure, gate-level bench from random starts, clocks, power (310.43 mW), IR, DRC, LVS, levels, the `frozen_rtl` fault | pass |
| bench and coverage of the patched RTL | pass (12 runs; lines and branches above 90%) |
| mutants of the ECO's RTL | 22 of 30 (open), 14 of 20 in control logic |
| own checks | flat timing passes (setup +0.025 ns, hold +0.061 ns, core skew 0.360 ns at the slow corner); reset-x, crossing-x and the top's scan shift pass with their fault cases; idle power passes at 6.5% of load (with the committed bench) |


## Release

Release 1.0 is the commit that adds this section (tag `release-1.0`). It rests on closure run 3
(`runs/closure_run_3.rst`): `RECORD=1 RELEASE=1 make signoff` from an empty
build at commit 4d8c791, whose flow and design files are those of release
1.0, in 9,244 s of wall time (2 h 34 min) on 15 cores, of which 2 h 2 min to
both recorded sign-offs. The release runs `signoff run --release` gave
SIGNOFF PASS for `mud_lane` and SIGNOFF FAIL for `mud`, failing on the
mutant score alone.

**Release 1.0 is not signed off.** These items are open, each listed in
`signoff/pending`:

- Mutants at `mud`: 24 of 30 caught against 26. Three attempts were made
  (stronger checks for four survivors, the `drop_boundary` run, and the
  reset checks of `RECORD_COUNT` and `m_axis_tvalid`). Five of the six
  survivors are registers left without reset or a valid flag stuck, which
  no run shows at a port (`tb/README.rst`).
- Core skew: 0.800 ns at the slow corner against 0.6 ns, between lane 0's
  earliest registers and the stream input's `clk`-side synchronizer. Lane
  2's gate drives a long first wire, and the top's late leaves came late
  only once routed. Two attempts are in the layout (the lane tree redesign
  and the SRAM gates placed at their banks with far taps).
- Stage margins: the top's global-route setup estimate is 2.9 ns worse
  than extraction, and hold steps exceed 0.05 ns at both levels.
- RC fit: Metal1 at both levels and the top's Metal5 (-30.3%) lie outside
  10%, because the table keeps the kit's Metal1 capacitance and one value
  cannot fit Metal5 at both levels.
- The view check read the lane's `rst_n` 0.18 to 0.21 ns worse in the
  Liberty view than in its netlist with SPEF. Every other view check
  passes. The gap was later found in the check itself, which read a
  different path group on each side (corrected in 615993c).
- Four model tests fail, because three stages do not separate 32 users of
  comparable amplitude (`doc/model.rst`).

A new user's trial was made in a fresh clone of 50edfea, with `build`
pointing at a copy of closure run 3's build. `make handoff`,
`make handoff-folder` and `make check-handoff` ran as this README gives
them. No flow stage was redone. The extractions and the top's GDS stream,
whose rules go by file dates, ran again in about five minutes. The folder
`build/handoff` listed 130 files. `make ci` passes in CI on every landing
and was not repeated in that clone.

## Documents

- `doc/specification.rst`: arithmetic, schedule, memories, clocks and clock
  trees, resets, floorplan derivation, stage margins and layer RC, RTL
  changes after the freeze.
- `doc/interface.rst`: ports, register map, record and parameter-set
  protocol, access rules, lane exchange timing.
- `doc/integration.rst`: outline, pins, power, clocks, resets, port
  budgets, scan and the hand-off folder, for the chip team.
- `doc/design_review.rst`: review findings with the test or run for each.
- `doc/model.rst`: the reference model and the measured bit error rates.
- `tb/README.rst`: the testbench runs and the surviving mutants.
- `runs/`: the table of runs (`runs/runs.csv`), the sign-off record
  (`runs/signoff.csv`), a record of each run that decided something, and
  the run history (`runs/history.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the sign-off command's lock, design, bench, coverage and mutant
checks, the lane's flow through global placement with its own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the floorplan and scan check and its fault case, and
`signoff run --early` at both levels, and for the reset-crossing ECO its
patched copy's lock, design, bench, coverage and mutant checks, `make
crossing-x` and its fault case, and its early sign-off. It ends with a line
`N passed, M failed`.

`make signoff` builds every level from the netlist to GDS, runs the
sign-off command at both levels and then the own checks, and runs the
reset-crossing ECO on the top's final database with its own sign-off and
own checks (below). The top is
placed, clock-tree built and routed on the lane's views after its clock
tree (`build/mud_lane/plan_views`), beside the lane's routing, and its ECO
rounds, final stage and sign-off read the lane's final views. `RECORD=1`
writes the sign-off figures to `runs/signoff.csv`, and `RELEASE=1` then
runs both levels again under the release bars (a release run compares its
figures with the record and cannot write it). The stage rows of a full run
in `runs/runs.csv` are written by `scripts/run_table.py` from each stage's
own reports and logs, and `make run-table` with `RUN=`, `DATE=` and
`COMMIT=` appends those of `build/`. A fresh clone needs only `make ci`
and, for the layouts, `make signoff`. `make handoff` and `make
handoff-folder` then work on the built databases in `build/`. In a clone
newer than the build they first extract the routed levels and stream the
top's GDS again (about five minutes), because those rules go by file dates.

The reset-crossing ECO leaves `rtl/` and `tb/` as committed. `make
eco-source` applies `eco/reset_crossings.patch` to a copy under
`build/eco/src`, with `build/eco/design.json` naming it, and `make
eco-synth` synthesizes the copy with the top's script. `scripts/eco_patch.py`
compares the two netlists pin by pin and writes the commands that build
each changed cone from new cells, and `make eco-logic`, `eco-timing` and
`eco-final` apply them to `build/mud/final/mud.odb`, repair in two rounds,
each on the extraction of the stage before, and write the ECO'd top under
`build/eco/mud/final`.
`signoff/mud_eco.toml` holds the top's limits (through
`signoff/mud.common.toml`, which both top configurations include) and a
`[frozen]` table on the ports, pins, pin order and outline, and `make
eco-check CHECK=name` runs an own check on the ECO's RTL, netlist and
extraction.

Lane stages: `make lane-place`, `lane-cts`, `lane-grt`, `lane-drt`,
`lane-eco` (the scripted ECO on the routed lane), `lane-final` (database,
netlists and GDS), `lane-plan-views` and `lane-handoff` (LEF, Liberty for
each corner written in a session of its own, netlist, SPEF and SDC in
`build/mud_lane/abstract`). Top stages: `make top-place`, `top-cts`,
`top-grt`, `top-drt`, `top-eco`, `top-eco2`, `top-eco3` (three scripted ECO
rounds on the routed top, each on the extraction of the one before),
`top-final` (database, netlists, SPEFs and GDS) and `top-handoff`. `make
handoff` builds the views of both levels, and `make handoff-folder` gathers
them with timing reports, resolved SDC and the technology set-up into
`build/handoff` (see `doc/integration.rst`). Other targets: `make tech`,
`make synth-lane`, `make synth-top`.

Own checks that the sign-off command does not make, each with a `-fault`
target that must fail: `make flat-timing`, `margin-table`, `rc-fit`,
`idle-power`, `reset-x`, `crossing-x` (the four-state run that drives the
first stage of each AXI4-Lite channel crossing unknown; its fault case runs
on the committed RTL), `scan-shift`, `scan-shift-top` and `check-handoff`. `scripts/clock_tree_picture.py` draws a routed level's
clock tree from its DEF. The layer RC table `flow/tech/layer_rc.tcl` is
generated by `scripts/layer_rc_fit.py` from rc-fit reports, with one set of
values for each level. The present table is fitted on closure run 10's
reports (`runs/rc_fit/closure_run_10`), and a layer of fewer than 20 nets
keeps its measured values. TopMetal1, which too few nets fit and whose
measured values came from one net, takes its resistance and its
capacitance from the kit's extraction rules instead (`--rcx-rules`), at
the routed width and for a wire whose only neighbours on the layer are the
top's power stripes.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, version 1.6d), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs pytest from PyPI.
`build/` holds every generated file and is not committed.
