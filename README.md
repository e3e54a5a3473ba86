# Dragonfish-MUD

Dragonfish-MUD is a 32-user GMSK parallel-interference-cancellation multiuser
detector for the AIS band, built on IHP SG13G2 with a 115.2 MHz core clock.
It takes one collided slot record at a time from the channelizer (3,072
samples of 10-bit I/Q on AXI4-Stream), runs three cancellation stages over
it, and sends 8-bit soft decisions for 256 symbols of each user to the HDLC
deframer. Software sets each user's amplitude, phase, frequency and timing
over AXI4-Lite. The block is hierarchical: four copies of the hardened lane
`mud_lane` (two engines, eight users, two soft-symbol SRAMs) sit at the
corners of the top `mud`, which holds the record store, the residual buffer,
the adder tree, the sequencer and the registers, 15 SRAMs in all.

![Routed top, closure runs 2 and 3](runs/pictures/mud_top_final_3.png)

The block as a whole is **not signed off**. Only SIGNOFF PASS from the
`signoff` command signs a level off. Release 1.0 (section Release) rests on
closure run 3, one clean `make signoff` from an empty build at commit
4d8c791 (`runs/closure_run_3.rst`). There the lane `mud_lane` ends SIGNOFF
PASS (`mud_lane_signoff_9`, 29 checks passed, and its release run
`mud_lane_release_1` passes too). The top `mud` ends SIGNOFF OPEN
(`mud_top_signoff_5`, 29 checks passed) on one item, the mutant score of 24
of 30 against 26, and its release run `mud_top_release_1` fails on that
item. Of the project's own checks, flat timing (core skew 0.800 ns against
0.6 ns), the margin table and the RC fit fail. Each open item is listed
with its figure, cause and attempts in `signoff/pending` and below.

The table below gives release 1.0's figures. Main has moved on since
(section After release 1.0). Closure run 13 (`runs/closure_run_13.rst`)
started from an empty build at cec9e0e, was resumed at the top's second
ECO round and continued from the lane's ECO as closure run 13b at 85ab555.
Closure run 13b ends the lane SIGNOFF PASS (`mud_lane_signoff_20`, setup
+0.264 ns, hold +0.054 ns) and the top SIGNOFF OPEN
(`mud_top_signoff_18`, 29 checks passed) on the open mutant score alone,
with setup +0.373 ns and hold +0.033 ns. Of the own checks, flat
timing (core skew 0.417 ns), the idle check, reset-x, the scan checks and
check-handoff pass; the margin table fails at both levels after four
attempts at its causes at the top and three in the lane (closure runs 10
to 13), and rc-fit fails on the top's TopMetal1 capacitance alone (+15.3%
on its one net over 100 um) after three attempts at the table. These, the
mutant score and the four failing model tests are the open items in
`signoff/pending`, each with its best figure, cause and attempts.

## Targets and results

Figures name their run (table `runs/runs.csv`, records in `runs/`) and
commit.

| target | specification | measured | run, commit |
|---|---|---|---|---|---|
| records through three stages | at most 90,000 cycles | 75,528 cycles | `mud_lane_signoff_9` (bench figure), 4d8c791 |
| bench runs, self-checking against the model | all pass | 12 of 12 runs at `mud`, 6 of 6 at `mud_lane` | `mud_top_signoff_5`, `mud_lane_signoff_9`, 4d8c791 |
| coverage of lines and branches | 90% | passes at both levels | `mud_lane_signoff_9`, `mud_top_signoff_5`, 4d8c791 |
| mutants caught | 85% of 30, 70% of 20 in control | `mud` 80% (24 of 30, open), 70% (14 of 20); `mud_lane` passes | `mud_top_signoff_5`, `mud_lane_signoff_9`, 4d8c791 |
| gate-level bench from random starts | every start passes | passes at both levels on the final netlists | `mud_lane_signoff_9`, `mud_top_signoff_5`, 4d8c791 |
| lane sign-off, whole run | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed; release run 30 passed | `mud_lane_signoff_9`, `mud_lane_release_1`, 4d8c791 |
| lane setup and hold at sign-off, all modes and corners, extracted | not negative | setup +0.071 ns, hold +0.015 ns | `mud_lane_signoff_9`, 4d8c791 |
| lane cells | about 56,500 (sign-off size at most 113,000) | 56,361 | `mud_lane_signoff_9`, 4d8c791 |
| lane die area | at most 2,601,000 um2 | 2,600,850 um2 (2,000.16 x 1,300.32 um) | `mud_lane_signoff_9`, 4d8c791 |
| lane power on the workload | | 73.2 mW (sign-off's power figure) | `mud_lane_signoff_9`, 4d8c791 |
| top cells | about 11,000 | 9,160 after synthesis (sign-off's figure) | `mud_top_signoff_5`, 4d8c791 |
| block cells | about 79,000 in the requirements; about 235,000 after the corrected plan | about 235,000 (4 x 56,361 + 9,160) | `mud_lane_signoff_9`, `mud_top_signoff_5`, 4d8c791 |
| block die area | at most 14,399,000 um2 | 14,398,266 um2 (4,600.32 x 3,129.84 um) | `mud_top_signoff_5`, 4d8c791 |
| SRAMs | 15 | 15 | |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass; open: mutants (24 of 30 caught against 26); release run fails on that item | `mud_top_signoff_5`, `mud_top_release_1`, 4d8c791 |
| top setup and hold at sign-off, extracted | not negative | setup +0.024 ns, hold +0.063 ns at every mode and corner | `mud_top_signoff_5`, 4d8c791 |
| static IR drop, each rail | 2% in all: 1.2% lane, 0.8% top | lane VDD 0.081%, VSS 0.069%; top VDD 0.086%, VSS 0.076%; sum 0.167% (VDD) and 0.145% (VSS) against 2% | `mud_lane_signoff_9`, `mud_top_signoff_5`, 4d8c791 |
| lane register spread at its clock tree stage | 0.40 ns | 0.403 ns (missed by 3 ps) | `mud_lane_cts_6` |
| core skew, every core register of the block, flat timing | 0.6 ns at slow and fast | 0.800 ns at slow (open; top registers -0.252 to +0.507 ns around the aim, lane 2 +0.094 to +0.460 ns), 0.274 ns at fast | `make flat-timing`, closure run 3, 4d8c791 |
| insertion delay through the hierarchy | 5.1 ns | 4.783 ns at slow, 1.963 ns at fast | `make flat-timing`, closure run 3, 4d8c791 |
| per-layer RC fit, nets over 100 um | 10% at every corner, both levels | lane Metal2 -3.1%, Metal3 -0.6%, Metal4 +8.2%, Metal5 +1.7%, Metal1 -74.6% (50 nets); top Metal2 +6.6%, Metal3 -5.2%, Metal4 -5.2%, Metal5 -30.4%, Metal1 +41.1% (19 nets); the same at every corner (open) | `make rc-fit`, closure run 3 (layouts equal to closure run 2's, `runs/rc_fit/closure_run_2`) |
| stage margins | each step inside its stage's margin on three full runs | fails at both levels on closure run 3 (top global route to extraction -2.880 ns setup, -0.652 ns hold at slow) and closure run 1; two of the three runs (open) | `runs/margins/closure_run_3.txt`, `runs/margins/closure_run_1.txt` |
| idle power against load, standard cells | at most 15% | 6.2% (23.2 of 375.8 mW), 95.6% of pins active in the idle window against the check's 95% rule | `make idle-power`, closure run 3, 4d8c791 |
| scan shift through every lane chain | every chain shifts | 4 chains, 256 bits each, no error; the cut-chain fault case fails as required | `make scan-shift`, closure run 3 |
| scan shift through the top's chains | every chain shifts | 3 chains (948 and 406 flops among them), 256 bits each, no error; its fault case fails as required | `make scan-shift-top`, closure run 3 |
| no control output unknown after reset (Icarus) | none | every control output known for 600 cycles on the committed RTL; the early-release fault case is caught | `make reset-x`, closure run 3 |
| clean `make signoff` | within about five hours | 2 h 2 min to both recorded sign-offs, 2 h 34 min with the own checks and both release runs, from an empty build | closure run 3, 4d8c791 |

The lane's planned size was corrected after first synthesis: an engine
needs 16 multipliers to keep one user-sample a cycle, and `ENGINES` is at
its lowest accepted value (specification, section RTL freeze). The
requirement's estimate of 79,000 cells for the block stands beside the
measured figure above. The reference model shows that three stages of this
cancellation do not separate 32 users of comparable amplitude
(`doc/model.rst`), and four model tests stay as listed misses.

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

## After release 1.0

Ten further full runs were made on main, each recorded in `runs/`.
None is a release. The table gives closure runs 5 to 13; closure run 4 is
in `runs/closure_run_4.rst`.

| figure | closure run 5 (c0506be+14e860c) | closure run 6 (0d83b3e→f982a7a) | closure run 7 (7f563d3) | closure run 8 (14bdcbf) | closure run 9 (6fd61bc→319ff0a) |closure run 10 (4d9650e) | closure run 11 (213ea0f→01cc7f9 grt.tcl) | closure run 12 (6ddbdee) | closure run 13 (cec9e0e→f58b99e eco2.tcl; 13b at 85ab555) |
|---|---|---|---|---|---|---|---|---|---|
| how it ran | clean start, stopped in the top's first ECO round on two antenna nets, resumed there once round 1 left them to round 2; 1 h 52 min and 1 h 50 min | clean start; work tree moved to f982a7a after the top's detailed route (no earlier stage's inputs changed); the machine stopped during the own checks and the build was lost | clean `RECORD=1 make signoff`, 2 h 14 min to both sign-offs, 2 h 42 min with the own checks | clean `RECORD=1 make signoff`, 2 h 18 min to both sign-offs, 2 h 44 min with the own checks | empty build at 6fd61bc; work tree moved to c75af2f, 3ef97f9 and 319ff0a, each ahead of the ECO stages that read the changed ECO scripts (ECO rounds 2 and 3 at 319ff0a); beside trials; 2 h 31 min to both sign-offs |clean `RECORD=1 make signoff`, 1 h 58 min to both sign-offs, 2 h 23 min with the own checks | clean start; stopped at the top's global route (one Metal5 gcell over after 30 rounds); resumed there with 50 rounds, 1 h 59 min from the resumption to the end of the own checks; beside trials and closure run 12 | clean `RECORD=1 make signoff` beside closure run 11's second part; 2 h 16 min to both sign-offs, 2 h 51 min with the own checks | empty build; stopped twice in the top's second ECO round on RSZ-0074 and resumed there; flat timing failed on the lane ECO's slew buffers, and the build was continued from the lane's ECO as closure run 13b; 2 h 45 min from the start to the top's sign-off, about 20 min of it stopped, and 1 h 31 min from the continuation to its top sign-off |
| lane sign-off | SIGNOFF PASS (`mud_lane_signoff_11`), 29 passed, setup +0.055 ns, hold +0.055 ns, 56,498 cells, 74.09 mW, IR 0.078% / 0.072% | SIGNOFF PASS (`mud_lane_signoff_12`), 29 passed, setup +0.119 ns, hold +0.052 ns, 73.60 mW | SIGNOFF PASS (`mud_lane_signoff_13`), 29 passed, the figures of closure run 6; IR 0.071% / 0.074% | SIGNOFF PASS (`mud_lane_signoff_14`), 29 passed, the figures of closure run 7; IR 0.071% / 0.074% | SIGNOFF PASS (`mud_lane_signoff_15`), 29 passed, the figures of closure run 8 |SIGNOFF PASS (`mud_lane_signoff_16`), 29 passed, setup +0.098 ns, hold +0.038 ns, 73.66 mW, IR 0.094% / 0.081% | SIGNOFF PASS (`mud_lane_signoff_17`), 29 passed, setup +0.059 ns, hold +0.019 ns, 73.92 mW, IR 0.070% / 0.069% | SIGNOFF PASS (`mud_lane_signoff_18`), 29 passed, the figures of closure run 11 | SIGNOFF PASS (`mud_lane_signoff_19`), setup +0.096 ns, hold +0.024 ns; 13b SIGNOFF PASS (`mud_lane_signoff_20`), 29 passed, setup +0.264 ns, hold +0.054 ns, 74.14 mW, IR 0.078% / 0.070% |
| top sign-off | SIGNOFF FAIL (`mud_top_signoff_7`): setup -0.017 ns at one endpoint (`u_axil_regs.ack_rdata[12]_reg`, a path with four hold delay cells); hold +0.050 ns; IR 0.087% / 0.077%; 309.70 mW; mutants open; gate-level runs pass | SIGNOFF FAIL (`mud_top_signoff_8`) on `macros` alone besides mutants: the lane's planning and final LEF obstructions differed; setup +0.183 ns, hold +0.016 ns, 308.14 mW | SIGNOFF OPEN (`mud_top_signoff_9`), 29 passed, open: mutants; setup +0.181 ns, hold +0.033 ns; IR 0.098% / 0.077%; 308.14 mW | SIGNOFF OPEN (`mud_top_signoff_12`), 29 passed, open: mutants; setup +0.081 ns, hold +0.055 ns; IR 0.102% / 0.080%; 308.15 mW | SIGNOFF OPEN (`mud_top_signoff_13`), 29 passed, open: mutants; setup +0.122 ns, hold +0.049 ns; IR 0.092% / 0.078%; 308.25 mW |SIGNOFF OPEN (`mud_top_signoff_14`), 29 passed, open: mutants; setup +0.143 ns, hold +0.087 ns; IR 0.075% / 0.077%; 308.54 mW | SIGNOFF OPEN (`mud_top_signoff_15`), 29 passed, open: mutants; setup +0.124 ns, hold +0.061 ns; IR 0.080% / 0.077%; 309.23 mW | SIGNOFF OPEN (`mud_top_signoff_16`), 29 passed, open: mutants; setup +0.427 ns, hold +0.068 ns; IR 0.083% / 0.078%; 309.28 mW | SIGNOFF OPEN (`mud_top_signoff_17`), open: mutants; setup +0.383 ns, hold +0.046 ns; 13b SIGNOFF OPEN (`mud_top_signoff_18`), 29 passed, open: mutants; setup +0.373 ns, hold +0.033 ns; IR 0.080% / 0.077%; 310.20 mW |
| core skew at slow (flat timing) | 0.676 ns; top -0.184 to +0.361 ns, lanes 0 and 2 early | no result | 1.116 ns: the residual buffer's held-sample gate's 56 flops at +0.42 to +0.77 ns, every other register within 0.545 ns; flat setup -0.054 ns at the enable of an SRAM in lane 2 | 0.522 ns (0.193 ns fast), setup +0.081 ns, hold +0.161 ns; fails on the windows of lanes 0 (+0.259 ns) and 3 (-0.263 ns) against 0.25 ns | **passes**: 0.466 ns (0.222 ns fast), every register window inside 0.25 ns (top -0.175 to +0.177 ns, lanes -0.237 to +0.230 ns), setup +0.122 ns, hold +0.187 ns |0.463 ns (0.189 ns fast), setup +0.143 ns, hold +0.225 ns; fails on the top's window (-0.156 to +0.307 ns against 0.25 ns, two late leaves), lanes -0.150 to +0.132 ns | **passes**: 0.393 ns (0.182 ns fast), every window inside 0.25 ns (top -0.153 to +0.190 ns, lanes -0.198 to +0.195 ns), setup +0.127 ns, hold +0.201 ns | **passes**: 0.425 ns (0.190 ns fast), every window inside 0.25 ns (top -0.148 to +0.158 ns, lanes -0.215 to +0.210 ns), setup +0.127 ns, hold +0.184 ns | 0.642 ns, fails: the lane ECO's slew buffers put nine lane flops 0.29 ns late (lane windows -0.32 to +0.32 ns); 13b **passes**: 0.417 ns (0.244 ns fast), every window inside 0.25 ns (top -0.142 to +0.241 ns, lanes -0.175 to +0.164 ns), setup +0.264 ns, hold +0.208 ns |
| margin table | third run with its own layouts; fails, top global route to extraction -2.041 ns setup | no result | fails; top global route to extraction -0.661 ns setup (`runs/margins/closure_run_7.txt`) | fails; top global route to extraction -0.848 ns setup, hold -1.080 ns at placement (`runs/margins/closure_run_8.txt`) | fails; top global route to extraction -0.969 ns setup, hold -1.324 ns at placement (`runs/margins/closure_run_9.txt`) |fails; first attempt at the causes: top hold after the tree -0.211 and -0.077 ns, top global route to extraction -0.742 ns setup, lane -0.893 ns setup at global route (`runs/margins/closure_run_10.txt`) | fails; second attempt: lane setup after the tree -0.428 and -0.212 ns, top placement setup -1.328 ns, lane placement setup -2.269 ns at an engine gate's SCE (`runs/margins/closure_run_11.txt`) | fails; third attempt at the top: top setup -1.672, -1.272 and -0.818 ns at placement, tree and global route on one `sg13g2_nand3_1` driving a long wire; lane rows those of closure run 11 (`runs/margins/closure_run_12.txt`) | fails; third attempt in the lane, fourth at the top: lane placement setup -0.742 ns (was -2.269), top setup -1.130, -0.724 and -0.755 ns; hold steps after the tree up to -0.408 ns (`runs/margins/closure_run_13.txt`) |
| RC fit | top Metal5 -29.4%, lane Metal1 -76.0% (table of closure run 1) | no result | table per level: every lane layer and the top's Metal2 to Metal5 within 2.3%; the top's TopMetal1 (one net) -22.3% at slow, -14.1% typical | passes: every layer of both levels within 2.3% at every corner; no TopMetal1 net over 100 um at the top | passes: every layer of both levels within 2.3% at every corner; the top's one TopMetal1 net +1.5% |resistance fitted and checked for the first time: fails on the lane's Metal1 (+14.5%) and the top's Metal2 (+16.9%) and Metal5 (-10.7%) resistance and the top's one TopMetal1 net; capacitance elsewhere within 5.4% | fails on the top's TopMetal1 resistance alone (+73.3%, two nets); every other layer of both levels within 10% in capacitance and resistance | fails on the top's TopMetal1 resistance alone (+41.6%, three nets); every other layer within 10% | TopMetal1 resistance from the extraction rules: -7.0% (one net); fails on the top's TopMetal1 capacitance alone (+15.3%, one net); every other layer within 10% (13b the same) |
| idle power | 6.1%, 95.6% of pins active | no result | 6.2% (23.3 of 377.9 mW), 95.5% of pins active | 6.2% (23.3 of 377.8 mW), 95.5% of pins active | 6.2% (23.4 of 377.9 mW), 95.5% of pins active |6.5% (24.9 of 379.9 mW), 95.2% of pins active | 6.5% (24.8 of 381.0 mW), 95.2% of pins active | 6.5% (24.8 of 381.0 mW), 95.2% of pins active | 6.5% (24.9 of 382.4 mW), 95.2% of pins active; 13b 6.5% (24.8 of 382.3 mW), 95.2% of pins active |

Layouts of closure run 13b: `runs/pictures/mud_top_final_13b.png`,
`runs/pictures/mud_lane_final_13b.png`, and the top's clock tree
`runs/pictures/mud_clock_tree_13b.png` (closure runs 7 to 13 beside them
with the suffixes `_7` to `_13`).

![Routed top, closure run 13b](runs/pictures/mud_top_final_13b.png)

![Routed lane, closure run 13b](runs/pictures/mud_lane_final_13b.png)

Closure run 13 (`runs/closure_run_13.rst`), started from an empty build at
cec9e0e, is the margin table's third attempt in the lane and fourth at the
top: the lane's placement plans its engine clock gates' latency as the
top's does, and the placement of both levels puts an `sg13g2_buf_2` beside
each drive-1 gate with no drive-2 cell on a net of 100 um or more. The
layer table takes TopMetal1 resistance from the kit's extraction rules.
The lane's placement setup step fell from -2.269 to -0.742 ns and the
top's setup steps to -1.130, -0.724 and -0.755 ns; the hold steps after
the tree still miss at both levels, which the specification traces to the
tree stage's branch-wise estimate. The top's second ECO round stopped
twice on RSZ-0074 in the resizer and now leaves setup to the third round
where that recurs. Flat timing failed on the lane's ECO, which gave nine
flops on one slow leaf net a buffer each; closure run 13b continued the
build from the lane's ECO with the leaf's driver sized up instead, and
flat timing passes there (core skew 0.417 ns).

Closure run 12 (`runs/closure_run_12.rst`), a clean `RECORD=1 make signoff`
at 6ddbdee, is the margin table's third attempt at the top's causes: the
top's placement gives each unit and stream FIFO clock gate the planned
delay of the gate and its tree as negative latency, and the tree stage
sizes weak gates again once it has hung the gates. The stream FIFO gate
enables left the worst rows, but the top's setup steps grew to -1.672,
-1.272 and -0.818 ns at placement, tree and global route, all on one
`sg13g2_nand3_1`, a cell with no drive-2 variant, that drives a long
wire. The lane's stages gave closure run 11's results to the last digit.
Both levels end as on closure run 11: lane SIGNOFF PASS, top SIGNOFF OPEN
on the mutant score alone (setup +0.427 ns, hold +0.068 ns); flat timing
passes, rc-fit fails on the top's TopMetal1 resistance alone, the margin
table fails. The run took 2 h 16 min to both sign-offs beside closure
run 11's second part.

Closure run 11 (`runs/closure_run_11.rst`), started clean at 213ea0f, is
the second attempt: drive-1 gates on nets over 100 um sized to drive 2 at
placement and global route of both levels, late tree buffers moved up in
the top's clock balance, and the layer table fitted again. It stopped at
the top's global route on one Metal5 gcell over after 30 rounds and was
resumed there with 50 (01cc7f9). The lane's setup steps after the tree
fell to -0.428 and -0.212 ns (closure run 10: -1.120 and -0.893 ns), flat
timing passes again (core skew 0.393 ns, the top's window -0.153 to
+0.190 ns), and rc-fit fails on the top's TopMetal1 resistance alone.

Closure run 10 (`runs/closure_run_10.rst`) is the first run of the layer
table's fitted resistance (rc-fit now checks resistance as well), of
repeaters on the top's wires over 600 um, and of the lanes' planned clock
latency at the top's placement: the first attempt at the margin table's
causes. The top's hold steps after the tree fell to -0.211 and -0.077 ns
(closure run 9: -0.812 and -0.514 ns) and its global-route setup step to
-0.742 ns (-0.969 ns), while the top's placement setup step on the stream
FIFO's clock gate enables (-1.770 ns) and the lane's setup steps on one
weakly driven Metal5 path (-0.893 ns at global route) grew. The run took
1 h 58 min to both sign-offs.

Closure run 9 (`runs/closure_run_9.rst`) is the first full run of the lane
gate trims: each lane gate drives two trim buffers and a fixed
`sg13g2_buf_16` beside it, and each ECO round takes the tap and the pair of
trim sizes that bring the lane's registers nearest the aim, so that no long
net is laid again for a lane's balance (specification, section Clock
trees). The lane gates' `SCE` pins take a line of their own off the core
reset's tree, the delay chain leaves the lanes room toward the root, and
the third ECO round cuts a detour that design repair had laid in the reset
tree and gives a leaf still 0.15 ns early a second delay buffer. Every
register window passes and flat timing passes. The run's history and the
trials behind each change are in its record.

Closure run 7b (`runs/closure_run_7b.rst`) is not a clean run: the top's
three ECO rounds, final stage, sign-off and flat timing ran again on a copy
of closure run 7's build at 704914f, whose clock balance moves a late unit
clock gate up the tree and puts no load on a gate's output. The top ends
SIGNOFF OPEN (`mud_top_signoff_10`, 29 checks passed, open: mutants) with
setup +0.286 ns and hold +0.046 ns; flat timing reads core skew 0.615 ns at
the slow corner against 0.6 ns (closure run 7: 1.116 ns) and setup
+0.017 ns (closure run 7: -0.054 ns). The top's flops span -0.312 to
+0.303 ns there; eight leaf delay buffers came late after the second
round's repairs. Closure run 7c (`runs/closure_run_7c.rst`), again not a
clean run, repeated the top's ECO rounds on that build at 24a6895, whose
third round balances `clk` once more: the top ends SIGNOFF OPEN
(`mud_top_signoff_11`, 29 checks passed, open: mutants) with setup
+0.280 ns and hold +0.046 ns, and flat timing reads core skew 0.503 ns at
the slow corner (0.193 ns fast) with setup +0.019 ns and hold +0.074 ns.
Flat timing's register window still fails on two lanes at the slow corner
(lane 0 down to -0.266 ns, lane 3 to -0.285 ns against 0.25 ns).

Closure run 8 (`runs/closure_run_8.rst`) is the first clean run of
704914f and 24a6895, of the TopMetal1 line of the layer RC table (3b7aba4)
and of 14bdcbf, which places each lane by the middle of its registers timed
flat (timed through the view's lumped `clk` pin, the lanes had come 0.036
to 0.043 ns earlier in flat timing than predicted) and trims it by resizing one repeater of its clock path. Core skew
passes at 0.522 ns and flat setup at +0.081 ns, and the lanes' windows at
the slow corner miss by 0.009 ns (lane 0) and 0.013 ns (lane 3): the
resized repeaters sit between long nets that are laid again after the
trial that timed them.

![Routed top, closure run 7c](runs/pictures/mud_top_final_7c.png)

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
- `runs/`: one table of runs (`runs/runs.csv`) and a record of each run that
  decided something.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the sign-off command's lock, design, bench, coverage and mutant
checks, the lane's flow through global placement with its own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the floorplan and scan check and its fault case, and
`signoff run --early` at both levels. It ends with a line `N passed, M
failed`.

`make signoff` builds every level from the netlist to GDS, runs the
sign-off command at both levels and then the own checks. The top is
placed, clock-tree built and routed on the lane's views after its clock
tree (`build/mud_lane/plan_views`), beside the lane's routing; its ECO
rounds, final stage and sign-off read the lane's final views. `RECORD=1`
writes the sign-off figures to `runs/signoff.csv`, and `RELEASE=1` then
runs both levels again under the release bars (a release run compares its
figures with the record and cannot write it). A fresh clone needs only
`make ci` and, for the layouts, `make signoff`; `make handoff` and `make
handoff-folder` then work on the built databases in `build/`. In a clone
newer than the build, they first extract the routed levels and stream the
top's GDS again (about five minutes), because those rules go by file dates.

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
`idle-power`, `reset-x`, `scan-shift`, `scan-shift-top` and
`check-handoff`. `scripts/clock_tree_picture.py` draws a routed level's
clock tree from its DEF. The layer RC table `flow/tech/layer_rc.tcl` is generated
by `scripts/layer_rc_fit.py` from rc-fit reports, with one set of values for
each level. Closure run 10 read a table fitted on closure run 9's reports
with resistance (`runs/rc_fit/closure_run_9/resistance`, typical corner),
the first with fitted resistance in place of the platform's values, and
rc-fit now checks resistance as well as capacitance (closure run 9's
rc-fit, on capacitance alone, passed; closure run 10's fails on
resistance). The present table is fitted on closure run 10's reports
(`runs/rc_fit/closure_run_10`), a layer of fewer than 20 nets keeping its
measured capacitance, and since cec9e0e takes TopMetal1 resistance, which
too few nets fit, from the kit's extraction rules at the routed width
(`--rcx-rules`). Closure runs 11 and 12 read the table before that change:
every layer of both levels within 10% at every corner but the top's
TopMetal1 resistance (two and three nets, +73.3% and +41.6%). Closure runs
13 and 13b read it with the change: TopMetal1 resistance -7.0%, and the
top's TopMetal1 capacitance +15.3% on its one net over 100 um, which is
listed in `signoff/pending`.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, version 1.6d), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs pytest from PyPI.
`build/` holds every generated file and is not committed.
