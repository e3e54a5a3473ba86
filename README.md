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

![Routed top, closure run 2](runs/pictures/mud_top_final_3.png)

The block as a whole is **not signed off**. Only SIGNOFF PASS from the
`signoff` command signs a level off. The lane `mud_lane` has it: its whole
sign-off run `mud_lane_signoff_8` (commit 1d9f997, `--record`; its ECO database was made by the script of 5104dca) ends SIGNOFF
PASS with 29 checks passed, drc, lvs, slack at every mode and corner,
electrical, clocks, gatesim, IR drop and mutants among them. The top `mud` ends SIGNOFF OPEN in `mud_top_signoff_4` (commit 1d9f997, `--record`): 29 checks pass, drc, lvs, slack, electrical, gatesim, equiv, IR drop and levels among them, and the one open item is the mutant score, 24 of 30 caught against 26 (`signoff/pending`).

Both levels were built from an empty build in closure run 2
(`runs/closure_run_2.rst`), but the run was stopped four times to fix the
lane's flow and restarted, so it is not one clean `make signoff`, and the
lane's last ECO database was moved into place by hand after a variable
clash in its script (the corrected script has not been run).

The figures below come from closure run 2 and the runs that each row names.
Open items, each with its figure and cause, are listed in `signoff/pending`.

## Targets and results

Figures name their run (table `runs/runs.csv`, records in `runs/`) and
commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| records through three stages | at most 90,000 cycles | 75,528 cycles | `mud_lane_signoff_8` (bench figure), 1d9f997 |
| bench runs, self-checking against the model | all pass | 12 of 12 runs at `mud`, 6 of 6 at `mud_lane` | `mud_top_signoff_4`, 1d9f997; `mud_lane_signoff_8` |
| coverage of lines and branches | 90% | passes at both levels | `mud_lane_signoff_8`; `mud_top_signoff_4`, 1d9f997 |
| mutants caught | 85% of 30, 70% of 20 in control | `mud` 80% (24 of 30, open), 70% (14 of 20); `mud_lane` passes | `mud_top_signoff_4`, 1d9f997; `mud_lane_signoff_8` |
| gate-level bench from random starts | every start passes | passes at both levels on the final netlists | `mud_lane_signoff_8`; `mud_top_signoff_4`, 1d9f997 |
| lane sign-off, whole run | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable) | `mud_lane_signoff_8`, 1d9f997 |
| lane setup and hold at sign-off, all modes and corners, extracted | not negative | setup +0.071 ns, hold +0.015 ns | `mud_lane_signoff_8` |
| lane cells | about 56,500 (sign-off size at most 113,000) | 56,361 | `mud_lane_signoff_8` |
| lane die area | at most 2,601,000 um2 | 2,600,850 um2 (2,000.16 x 1,300.32 um) | `mud_lane_signoff_8` |
| lane power on the workload | | 73.2 mW (sign-off's power figure) | `mud_lane_signoff_8` |
| top cells | about 11,000 | 9,166 after synthesis | `make synth-top`, da4af03 |
| block cells | about 79,000 in the requirements; about 235,000 after the corrected plan | about 235,000 (4 x 56,361 + 9,166) | `mud_lane_signoff_8`, `make synth-top` |
| block die area | at most 14,399,000 um2 | 14,398,266 um2 (4,600.32 x 3,129.84 um) | `mud_top_signoff_4`, 1d9f997 |
| SRAMs | 15 | 15 | |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass; open: mutants (24 of 30 caught against 26) | `mud_top_signoff_4`, 1d9f997 |
| top setup and hold at sign-off, extracted | not negative | setup +0.024 ns, hold +0.063 ns at every mode and corner | `mud_top_signoff_4`, 1d9f997 |
| static IR drop, each rail | 2% in all: 1.2% lane, 0.8% top | lane VDD 0.081%, VSS 0.069%; top VDD 0.086%, VSS 0.076%; sum 0.167% (VDD) and 0.145% (VSS) against 2% | `mud_lane_signoff_8`; `mud_top_signoff_4`, 1d9f997 |
| lane register spread at its clock tree stage | 0.40 ns | 0.403 ns (missed by 3 ps) | `mud_lane_cts_6` |
| core skew, every core register of the block, flat timing | 0.6 ns at slow and fast | 0.800 ns at slow (open; top registers -0.252 to +0.507 ns around the aim, lane 2 +0.094 to +0.460 ns), 0.274 ns at fast | `make flat-timing` on closure run 2, 1d9f997 |
| insertion delay through the hierarchy | 5.1 ns | 4.783 ns at slow, 1.963 ns at fast | `make flat-timing` on closure run 2 |
| per-layer RC fit, nets over 100 um | 10% at every corner, both levels | lane Metal2 -3.1%, Metal3 -0.6%, Metal4 +8.2%, Metal5 +1.7%, Metal1 -74.6% (50 nets); top Metal2 +6.6%, Metal3 -5.2%, Metal4 -5.2%, Metal5 -30.4%, Metal1 +41.1% (19 nets); the same at every corner (open) | `make rc-fit`, `runs/rc_fit/closure_run_2` |
| stage margins | each step inside its stage's margin on three full runs | not run on closure run 2 (started after the sign-off runs and stopped); closure run 1 remains one of three and fails (top global route to extraction -3.280 ns setup) (open) | `runs/margins/closure_run_1.txt` |
| idle power against load, standard cells | at most 15% | not measured on closure run 2: the gate-level build of `make idle-power` was stopped after 33 minutes; last figure 10.7% with 94.6% of pins annotated against the check's 95% rule (open) | `mud_top_eco3_1` |
| scan shift through every lane chain | every chain shifts | 4 chains, 256 bits each, no error; the cut-chain fault case fails as required | `make scan-shift`, closure run 2 |
| scan shift through the top's chains | every chain shifts | 3 chains (948 and 406 flops among them), 256 bits each, no error | `make scan-shift-top` on the final top of closure run 2 |
| no control output unknown after reset (Icarus) | none | every control output known for 600 cycles on the committed RTL; the early-release fault case is caught | `make reset-x`, closure run 2 |
| clean `make signoff` | within about five hours | not run end to end: closure run 2 started from an empty build and was stopped and restarted four times; its steps add up to about two hours to both levels' sign-off without the stops | `runs/closure_run_2.rst` |

The lane's planned size was corrected after first synthesis: an engine
needs 16 multipliers to keep one user-sample a cycle, and `ENGINES` is at
its lowest accepted value (specification, section RTL freeze). The
requirement's estimate of 79,000 cells for the block stands beside the
measured figure above. The reference model shows that three stages of this
cancellation do not separate 32 users of comparable amplitude
(`doc/model.rst`), and four model tests stay as listed misses.

## Release

No release has been declared. Release 1.0 waits for a clean `make signoff`
whose result the README can report: SIGNOFF PASS at both levels with the
own checks passing, or only misses that three well-founded attempts have
missed, each listed with its figure and cause. The lane alone has SIGNOFF
PASS (`mud_lane_signoff_8`). The top's mutant score has had three attempts
(stronger checks for four survivors, the `drop_boundary` run, and the reset
checks of `RECORD_COUNT` and `m_axis_tvalid`, `tb/README.rst`); the other
open items have had fewer. `signoff run --release` has not been run on
either level. A fresh clone with an empty home ran `make ci` to `9 passed,
0 failed` in 14.6 minutes (commit da4af03); `make handoff` in a fresh clone
has not been tried.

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
handoff-folder` then work on the built databases in `build/`.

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
`check-handoff`. The layer RC table `flow/tech/layer_rc.tcl` is generated
by `scripts/layer_rc_fit.py` from rc-fit reports (the present table from
`runs/rc_fit/closure_run_1`, slow corner, both levels).

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, version 1.6d), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs pytest from PyPI.
`build/` holds every generated file and is not committed.
