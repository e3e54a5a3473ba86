source flow/common.tcl
set_thread_count 4
set level mud
set handoff build/$level/handoff
file mkdir $handoff

foreach corner $corners {
  read_liberty -corner $corner $::env(LANE_VIEWS)/mud_lane_$corner.lib
}
load_stage $level final

# NETLIST AND CONSTRAINTS
write_verilog $handoff/$level.v
write_verilog -include_pwr_gnd $handoff/${level}_power.v
foreach mode {func shift} {
  file copy -force constraints/$level.$mode.sdc $handoff/$level.$mode.sdc
}

# PARASITICS
# The final stage's SPEFs, one a corner.
foreach corner $corners {
  set spef build/$level/final/${level}_$corner.spef
  if {![file isfile $spef]} {
    fail "$spef not found"
  }
  file copy -force $spef $handoff/${level}_$corner.spef
}
