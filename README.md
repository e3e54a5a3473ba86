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

![Routed top, run mud_top_eco3_2](runs/pictures/mud_top_final_2.png)

The design is **not signed off**. Only SIGNOFF PASS from the `signoff`
command signs a level off, and neither level has it yet. Both levels were rebuilt from an empty build with the
closure changes (`runs/closure_run_1.rst`). The lane's whole sign-off run
(`mud_lane_signoff_5`) fails on electrical alone: four SRAM outputs drive
up to 89.2 fF against 64 fF. Its drc, lvs, slack, antenna, IR drop, gatesim
and size checks pass. The top's run (`mud_top_signoff_3`) passes slack at
every mode and corner, drc, lvs, antenna, clocks and bench. It fails
because its clock tree stage gave two nets the names of instances, which
stops every netlist reader of the sign-off command, and on three
capacitance pins and the lane's result. The fix for the name clash is
committed but has not been run.

The figures below come from commit 1a00a92 (lane) and 4a09c55 (top) and the runs it names, unless a
row says otherwise. Open items, each with its figure and cause, are listed in
`signoff/pending`.

## Targets and results

Figures name their run (table `runs/runs.csv`, records in `runs/`) and
commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| records through three stages | at most 90,000 cycles | 75,528 cycles | bench `test=workload`, 8299803 |
| bench runs, self-checking against the model | all pass | 12 of 12 runs at `mud`, 6 of 6 at `mud_lane` | `signoff run --only bench`, ff60aa0; `mud_lane_signoff_5` |
| coverage of lines and branches | 90% | passes at both levels | `mud_lane_signoff_5`; `mud_top_signoff_3` |
| mutants caught | 85% of 30, 70% of 20 in control | `mud` 80% (24 of 30, open), 70% (14 of 20); `mud_lane` passes | `signoff run --only mutants`, ff60aa0; `mud_lane_signoff_5` |
| gate-level bench from random starts | every start passes | `mud_lane` 12 of 12 items; `mud` synthesized netlist 12 of 12 runs | `mud_lane_signoff_5`; `signoff run --only gatesim`, 1a00a92 |
| lane sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL on electrical alone (4 SRAM outputs at up to 89.2 fF against 64 fF); 28 checks pass, drc, lvs, slack, antenna, ir, gatesim and size among them | `mud_lane_signoff_5`, 1a00a92 |
| lane setup and hold at sign-off, all modes and corners, extracted | not negative | setup +0.068 ns, hold +0.049 ns | `mud_lane_signoff_5` |
| lane cells | about 56,500 (sign-off size at most 113,000) | 56,361 | `mud_lane_signoff_5` |
| lane die area | at most 2,601,000 um2 | 2,600,850 um2 (2,000.16 x 1,300.32 um) | `mud_lane_signoff_5` |
| lane power on the workload | | 73.2 mW (sign-off's power figure) | `mud_lane_signoff_5` |
| top cells | about 11,000 | 9,166 after synthesis | `make synth-top`, 1c86067 |
| block cells | about 79,000 in the requirements; about 235,000 after the corrected plan | about 235,000 (4 x 56,361 + 9,166) | `mud_lane_signoff_5`, `make synth-top` |
| block die area | at most 14,399,000 um2 | 14,398,266 um2 (4,600.32 x 3,129.84 um), goal passes | `mud_top_signoff_3`, 4a09c55 |
| SRAMs | 15 | 15 | |
| static IR drop, each rail | 2% in all: 1.2% lane, 0.8% top | lane VDD 0.069%, VSS 0.069%; top not measured (the IR check errored on the name clash); no sum yet | `mud_lane_signoff_5`; `mud_top_signoff_3`, 4a09c55 |
| lane register spread at its clock tree stage | 0.40 ns | 0.314 ns (from 0.57 ns with the builder's tree alone) | `mud_lane_cts_5` |
| core skew, every core register of the block | 0.6 ns at slow and fast | not measured on this run: flat timing could not read the top's SPEF (a net named as an instance). At the tree stages the top's ungated flops spread 4.124 to 4.678 ns, the lanes' registers sit at 4.25 to 4.28 ns, and the read registers of bank 0 of both stores at 4.97 ns (open); last flat-timing figure 1.202 ns on `mud_top_eco3_1` | `mud_top_cts_4`; `make flat-timing` on `mud_top_eco3_2` (could not run) |
| insertion delay through the hierarchy | 5.1 ns | not measured on this run (see core skew); 4.560 ns on `mud_top_eco3_1` | `mud_top_cts_4`; `make flat-timing` on `mud_top_eco3_2` (could not run) |
| per-layer RC fit, nets over 100 um | 10% at every corner, both levels | lane at slow and fast: Metal2 +1.3%, Metal3 +1.9%, Metal4 +18.1%, Metal5 -19.4%; top: Metal2 +12.6%, Metal3 -5.0%, Metal4 +10.2%, Metal5 -45.6% (open) | `make rc-fit`, `runs/rc_fit/closure_run_1` |
| stage margins | each step inside its stage's margin on three full runs | one run of three; top global route to extraction -3.280 ns setup and -1.995 ns hold against 0.20 and 0.05 ns (open) | `make margin-table`, `runs/margins/closure_run_1.txt` |
| idle power against load, standard cells | at most 15% | not measured on this run (netlist build failed on the same name clash); 10.7% on `mud_top_eco3_1`, where 94.6% of pins were annotated against the check's 95% rule (open) | not measured on this run (netlist build failed on the same name clash); 10.7% on `mud_top_eco3_1`, where 94.6% of pins were annotated against the check's 95% rule (open)RUN |
| top setup and hold at sign-off, extracted | not negative | setup +0.032 ns, hold +0.049 ns at every mode and corner | `mud_top_signoff_3`, 4a09c55 |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass (slack, drc, lvs, antenna, routing, clocks, bench, coverage, goals among them); gatesim, equiv, rtl, structure, crossings, power and ir stop on the name clash, parasitics fails on the same two nets, electrical on 3 pins, levels on the lane's FAIL; mutants open | `mud_top_signoff_3`, 4a09c55 |
| scan shift through every lane chain | every chain shifts | 4 chains, 256 bits each, no error; the cut-chain fault case fails as required | `make scan-shift` on `mud_lane_place_9` |
| scan shift through the top's chains | every chain shifts | not run on this layout (the netlist does not compile on the same name clash); 3 chains shifted on `mud_top_eco3_1` (open) | not run on this layout (the netlist does not compile on the same name clash); 3 chains shifted on `mud_top_eco3_1` (open)RUN |
| no control output unknown after reset (Icarus) | none | every control output known for 600 cycles, on the committed RTL; the early-release fault case is caught | every control output known for 600 cycles, on the committed RTL; the early-release fault case is caughtRUN |
| clean `make signoff` | within about five hours | not yet run end to end; the stages of this closure run took the times in `runs/closure_run_1.rst` | |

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
missed, each listed with its figure and cause.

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
writes the sign-off figures to `runs/signoff.csv`.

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
`runs/rc_fit/mud_lane_eco_1.txt`).

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, version 1.6d), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs pytest from PyPI.
`build/` holds every generated file and is not committed.
