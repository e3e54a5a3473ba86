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

![Placed lane](runs/pictures/mud_lane_place.png)

The design is **not signed off**. It has been synthesized and placed at
both levels. Clock tree, routing, GDS and a full sign-off run have not been
done yet, and the open items are listed in `signoff/pending`.

## Targets and results

STATUS_TABLE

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

Other targets: `make tech` (technology set-up from the installed kit into
`build/tech`), `make synth-lane`, `make synth-top`, `make lane-place`,
`make lane-abstract`, `make top-place`.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, version 1.6d), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs pytest from PyPI.
`build/` holds every generated file and is not committed.
