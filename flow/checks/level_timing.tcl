source build/tech/setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set report $::env(REPORT)

proc fail {message} {
  puts "margin-table: FAIL, $message"
  exit 1
}

foreach name {NETLIST SPEF SDC} {
  if {![file isfile $::env($name)]} {
    fail "$level $name $::env($name) not found"
  }
}

# DESIGN
read_liberty $tech(cell_lib,$corner)
read_liberty $tech(sram_lib,$corner)
if {$level eq "mud"} {
  set view $::env(LANE_VIEWS)/mud_lane_$corner.lib
  if {![file isfile $view]} {
    fail "lane view $view not found"
  }
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} message]
set log [sta::redirect_string_end]
if {$status} {
  fail "$::env(SDC): $message"
}
foreach line [split $log \n] {
  if {[regexp {Warning|WARNING|Error|ERROR} $line]} {
    fail "$::env(SDC): $line"
  }
}
set_propagated_clock [all_clocks]

# SLACK
set channel [open $report w]
puts $channel [format "worst slack max %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "tns max %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "worst slack min %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
