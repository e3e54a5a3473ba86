source flow/common.tcl
set level mud_lane
set stage $::env(ABSTRACT_STAGE)

# One corner a session, or the fast view takes the slow clock-to-output.
if {[llength $corners] != 1} {
  fail "abstract_lib.tcl needs exactly one corner in CORNERS, got $corners"
}
set corner [lindex $corners 0]

load_stage $level $stage

# The view is timed from a copy of the SDC without its driving cells, because
# write_timing_model counts the clock port's driver into every arc. make
# writes that copy once for all corners.
set views build/$level/abstract
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
read_constraints $views/$level.view.sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  read_spef $views/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# PIN NAMES
# The top reads this view beside the LEF and the netlist, and OpenROAD crashed
# in FindRegClkPins when the Liberty escaped bus brackets (cfg_field\[0\]).
# Every bit pin must carry exactly the name of a port of the block.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set channel [open $views/${level}_$corner.lib]
set text [read $channel]
close $channel
set pins {}
foreach {match name} [regexp -all -inline {pin\s*\(\s*"?([^")]+?)"?\s*\)} $text] {
  if {$name ni {VDD VSS}} {
    lappend pins $name
  }
}
set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $missing] > 0 || [llength $extra] > 0} {
  file delete $views/${level}_$corner.lib
  fail "view pins differ from the block's ports: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}
puts "abstract_lib: [llength $pins] pins match the block's ports"
