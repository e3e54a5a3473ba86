source build/tech/setup.tcl
set_thread_count 4
set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)

proc fail {message} {
  puts "handoff liberty: FAIL, $message"
  exit 1
}

foreach name {DATABASE SPEF SDC} {
  if {![file isfile $::env($name)]} {
    fail "$name $::env($name) not found"
  }
}

# DESIGN
# One corner a session, or every view takes the slow clock-to-output. The
# top holds the lanes as that corner's view.
define_corners $corner
read_liberty -corner $corner $tech(cell_lib,$corner)
read_liberty -corner $corner $tech(sram_lib,$corner)
if {$level eq "mud"} {
  set view $::env(LANE_VIEWS)/mud_lane_$corner.lib
  if {![file isfile $view]} {
    fail "lane view $view not found"
  }
  read_liberty -corner $corner $view
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The SDC is a copy without its driving cells, because write_timing_model
# counts a clock port's driver into every arc.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} message]
set log [sta::redirect_string_end]
if {$status || [regexp {WARNING STA-} $log]} {
  fail "$::env(SDC) did not read cleanly: $message [lindex [regexp -all -inline -line {^.*WARNING STA-.*$} $log] 0]"
}
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $out

# PIN NAMES
# Every bit pin of the view must carry exactly the name of a port.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set channel [open $out]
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
  file delete $out
  fail "view pins differ from the ports: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}
puts "handoff liberty: $level $corner, [llength $pins] pins match the ports"
