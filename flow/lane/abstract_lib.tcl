source flow/common.tcl
set level mud_lane
set stage $::env(ABSTRACT_STAGE)

# One corner a session, or the fast view takes the slow clock-to-output.
if {[llength $corners] != 1} {
  fail "abstract_lib.tcl needs exactly one corner in CORNERS, got $corners"
}
set corner [lindex $corners 0]

load_stage $level $stage

# The view is timed without the SDC's driving cells, because
# write_timing_model counts the clock port's driver into every arc.
set sdc constraints/$level.func.sdc
set trimmed build/$level/abstract/$level.view.sdc
file mkdir build/$level/abstract
set input [open $sdc]
set output [open $trimmed w]
foreach line [split [read $input] \n] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $output $line
  }
}
close $input
close $output
read_constraints $trimmed
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level build/$level/abstract/${level}_$corner.lib
