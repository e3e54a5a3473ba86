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

![Placed lane, run mud_lane_place_7](runs/pictures/mud_lane_place_7.png)

The design is **not signed off**. It has been synthesized and placed at
both levels, and the lane has been taken through clock tree synthesis and
global routing once. Detailed routing, GDS and a full sign-off run have not
been done yet, and the open items are listed in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/` (table `runs/runs.csv`) and name
their run and commit. Everything after placement is still to be run.

| target | specification | measured | run, commit |
|---|---|---|---|
| records through three stages | at most 90,000 cycles | 75,528 cycles | bench `test=workload`, 67d23a7 |
| bench runs, self-checking against the model | all pass | 10 of 10 pass at `mud`, 5 of 5 at `mud_lane` | `signoff run --only lock,design,bench`, 67d23a7 |
| mutants caught | 85% of 30, 70% of 20 in control | 80% (open), 70% | `signoff run --only mutants`, 67d23a7 |
| lane setup slack, placed, slow corner, 5% OCV | -0.43 ns for the trial netlist | -0.11 ns (TNS -0.31 ns) | `mud_lane_place_7`, ada97aa |
| top setup slack, placed on the lane abstract | -0.43 ns for the trial netlist | +0.07 ns | `mud_place_abstract_1`, 434beae |
| hold, placed, ideal clocks | repaired after the clock tree | -0.66 ns lane, -0.64 ns top | `mud_lane_place_7`, `mud_place_abstract_1` |
| lane after clock tree, slow corner (RTL before the last retiming) | setup and hold met at sign-off | setup -0.90 ns, hold +0.04 ns, 220 hold cells at the two banks, bank clocks 0.35 and 0.21 ns early (open) | `mud_lane_cts_1`, 4e96b55 |
| lane global route (RTL before the last retiming) | no overflow | 0 overflow, setup -1.78 ns, hold -0.08 ns (open) | `mud_lane_grt_1`, 4e96b55 |
| lane cells | about 17,000 (sign-off size at most 51,000) | 56,436 (open) | `mud_lane_place_7`, ada97aa |
| top cells | about 11,000 | 8,968 | first synthesis, 23fe2b7 |
| block cells | about 79,000 | about 235,000 (open) | `runs/first_synthesis.rst` |
| SRAMs | 15 | 15 | |
| lane utilization | 52% at RTL freeze | 82% in the 1,600 x 1,000 um trial outline (open) | `mud_lane_place_7` |
| channels between lanes | at most 30 um | 8.7 um | `mud_first_placement` |
| top-region density | | 11.9% | `mud_first_placement` |
| early sign-off, both levels | no failure | SIGNOFF PARTIAL, nothing failing | `runs/early_signoff.rst` |
| scan shift through every lane chain | every chain shifts | 4 chains of 1,581 flops, 256 bits each, no error (lane placed before ada97aa) | `runs/own_checks_1.rst`, 3372256 |
| no control output unknown after reset (Icarus) | none | `m_axis_tlast` unknown while `m_axis_tvalid` is low (open) | `runs/own_checks_1.rst`, 5d0388b |
| port budgets, core skew 0.6 ns, insertion 5.1 ns, idle power 15%, IR drop 2%, RC fit 10%, stage margins | | not measured yet | |

The ENGINES choice stays at 2 (`runs/first_synthesis.rst`). The lane is
three times its planned size because an engine needs 16 multipliers to keep
one user-sample a cycle, and the reference model shows that three stages of
this cancellation do not separate 32 users of comparable amplitude
(`doc/model.rst`). Both are open items.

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
tests, the sign-off command's lock, design, bench and mutant checks, the
lane's flow through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the floorplan and scan check and its fault case, and
`signoff run --early` at both levels. It ends with a line `N passed, M
failed`.

Own checks outside CI: `make reset-x`, `make scan-shift` and their fault
cases `make reset-x-fault` and `make scan-shift-fault`. The reset
simulation compiles a copy of `rtl/mud_user_params.sv` with one sum
rewritten, because Icarus 13 cannot compile that line as written.

Other targets: `make tech` (technology set-up from the installed kit into
`build/tech`), `make synth-lane`, `make synth-top`, `make lane-place`,
`make lane-abstract`, `make top-place`.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, version 1.6d), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs pytest from PyPI.
`build/` holds every generated file and is not committed.
