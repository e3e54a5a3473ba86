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

![Routed lane after the ECO, run mud_lane_eco_1](runs/pictures/mud_lane_eco_1.png)

![Routed top after its third ECO round, run mud_top_eco3_1](runs/pictures/mud_top_final_1.png)

The design is **not signed off**. The RTL is frozen at b634524. The lane
has been taken through placement, clock tree, routing and an ECO in its
frozen outline, and its whole sign-off run passes every check but the
listed cell count (`runs/mud_lane_route_1.rst`).
The top has been routed on the lane's views, taken through three scripted
ECO rounds and streamed to GDS. Its first whole sign-off run ends SIGNOFF
FAIL on two items: gate-level simulation of the synthesized top from one
random start, and a 2 ps hold miss at one input port in shift mode. Its drc,
lvs, electrical and setup checks pass. With both items listed as open, a
second run on the same layout ends SIGNOFF OPEN (`runs/mud_top_signoff_1.rst`).
Open items are listed in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/` (table `runs/runs.csv`) and name
their run and commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| records through three stages | at most 90,000 cycles | 75,528 cycles | bench `test=workload`, fc45c42 |
| bench runs, self-checking against the model | all pass | 14 of 14 items at `mud`, 8 of 8 at `mud_lane` | `signoff run --only bench`, fc45c42; `mud_lane_signoff_2` |
| coverage of lines and branches | 90% | passes at both levels (in CI from RTL freeze) | `signoff run --only coverage`, 586bfcc |
| mutants caught | 85% of 30, 70% of 20 in control | `mud` 80% (open), 70%; `mud_lane` passes | 67d23a7; `mud_lane_signoff_2` |
| lane sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass (drc, lvs, slack, electrical, power, ir and gatesim among them) and size is open | `mud_lane_signoff_4`, bbcbc2b |
| lane setup and hold at sign-off, all corners, extracted | not negative | setup +0.169 ns, hold +0.023 ns | `mud_lane_signoff_2` |
| lane routing | clean | 0 DRC markers, 0 antenna nets, drc and lvs pass | `mud_lane_drt_1`, `mud_lane_eco_1` |
| lane power on the workload | | 73.7 mW (sign-off's power figure) | `mud_lane_signoff_2` |
| lane cells | about 17,000 (sign-off size at most 51,000) | 56,432 (open) | `mud_lane_signoff_2` |
| top cells | about 11,000 | 8,979 | `make synth-top`, 586bfcc |
| block cells | about 79,000 | about 235,000 (open) | `runs/first_synthesis.rst` |
| SRAMs | 15 | 15 | |
| lane utilization at RTL freeze | 52% | 53.0% in 2,000 x 1,300 um | `mud_lane_eco_1` |
| channels between lanes | at most 30 um | 8.7 um | `mud_place_3` |
| top-region density | | 9.2% | `mud_place_3` |
| SRAM input hold after the tree (R7) | met | lane +0.06 ns with 234 cells, top +0.10 ns with 21 cells; record bank 0 clocked 0.02 ns late | `mud_lane_cts_3`, `mud_top_cts_1` |
| top routing | clean | 0 router markers, 0 antenna nets after three ECO rounds | `mud_top_eco3_1`, 6e729e1 |
| top setup and hold at sign-off, all corners, extracted | not negative | setup +0.250 ns; hold -0.002 ns at one input port in shift mode at the fast corner (open) | `mud_top_signoff_1` |
| core skew | 0.6 ns | 1.202 ns at the slow corner by flat timing (bank read registers 3.36 ns, latest top flop 4.56 ns), 0.427 ns at the fast corner (open) | `make flat-timing` on `mud_top_eco3_1` |
| insertion delay through the hierarchy | 5.1 ns | 4.560 ns at the slow corner by flat timing | `make flat-timing` on `mud_top_eco3_1` |
| per-layer RC fit, nets over 100 um | 10% | estimate over extraction by +24.1% (Metal1), +24.4%, +27.2%, +19.2%, +5.1% (Metal5) (open) | `make rc-fit` on `mud_lane_eco_1` |
| stage margin table | written | setup WNS at place, CTS, global route, routed: lane -0.57, 0.00, -0.02, +0.19 ns; top -1.30, -0.07, +0.04, +0.27 ns | `make margin-table` on `mud_lane_eco_1` and `mud_top_eco3_1` |
| scan shift through every lane chain | every chain shifts | 4 chains of 1,682 or 1,683 flops on the final lane netlist, 256 bits each, no error; the cut-chain fault case fails as required | `runs/own_checks_2.rst`, 036c126 |
| scan shift through the top's chains | every chain shifts | 2 chains of 948 flops and one of 406 on the final top netlist, 256 bits each, no error; the cut-chain fault case fails as required | `make scan-shift-top` on `mud_top_eco3_1` |
| no control output unknown after reset (Icarus) | none | every control output known for 600 cycles | `make reset-x`, 586bfcc |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass (drc, lvs, electrical, structure, equiv, rtl, crossings, power, ir among them); gatesim and slack fail, mutants and levels open. SIGNOFF OPEN once gatesim and slack are listed | `mud_top_signoff_1`, 6e729e1; `mud_top_signoff_2`, dbf53b9 |
| idle power against load, standard cells | at most 15% | 10.7% (43.5 of 407.0 mW); the check fails on its pin-activity rule, 94.6% under 95% (open) | `make idle-power` on `mud_top_eco3_1` |

The ENGINES choice stays at 2 (`runs/first_synthesis.rst`). The lane is
three times its planned size because an engine needs 16 multipliers to keep
one user-sample a cycle, and the reference model shows that three stages of
this cancellation do not separate 32 users of comparable amplitude
(`doc/model.rst`). Both are open items.

The lane's gate-level bench failed from one random start because the top's
adder tree kept a power-up value in simulation when the core reset never
fell. The tree now clears it at every pass start (b634524), and the lane's
gatesim runs then all passed (`mud_lane_signoff_3`). At the top, the
synthesized netlist stops from one random start for a related reason: the
lanes' clocks are gated during reset, and the lanes' RTL clears only on a
reset edge, which never comes when the core reset synchronizer starts
asserted (`tb/README.rst`).

## Documents

- `doc/specification.rst`: arithmetic, schedule, memories, clocks, resets,
  floorplan derivation.
- `doc/interface.rst`: ports, register map, record and parameter-set
  protocol, access rules, lane exchange timing.
- `doc/design_review.rst`: review findings with the test or run for each.
- `doc/model.rst`: the reference model and the measured bit error rates.
- `tb/README.rst`: the testbench runs.
- `runs/`: one table of runs (`runs/runs.csv`) and a record of each run that
  decided something.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the sign-off command's lock, design, bench, coverage and mutant checks, the
lane's flow through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the floorplan and scan check and its fault case, and
`signoff run --early` at both levels. It ends with a line `N passed, M
failed`.

The reset simulation compiles a copy of `rtl/mud_user_params.sv` with one sum
rewritten, because Icarus 13 cannot compile that line as written.

Lane stages: `make lane-place`, `lane-cts`, `lane-grt`, `lane-drt`,
`lane-eco` (the scripted ECO on the routed lane), `lane-final` (database,
netlists and GDS) and `lane-handoff` (LEF, Liberty for each corner written
in a session of its own, netlist, SPEF and SDC in `build/mud_lane/abstract`).
Top stages: `make top-place`, `top-cts`, `top-grt`, `top-drt`, `top-eco`,
`top-eco2`, `top-eco3` (three scripted ECO rounds on the routed top, each on
the extraction of the one before), `top-final` (database, netlists, SPEFs
and GDS) and `top-handoff`. `make handoff` builds the views of both levels. Other
targets: `make tech`, `make synth-lane`, `make synth-top`.

Own checks that the sign-off command does not make, each with a `-fault`
target that must fail: `make flat-timing`, `margin-table`, `rc-fit`,
`idle-power`, `reset-x`, `scan-shift` and `scan-shift-top`.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, version 1.6d), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs pytest from PyPI.
`build/` holds every generated file and is not committed.
