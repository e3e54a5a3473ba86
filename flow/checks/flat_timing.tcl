source build/tech/setup.tcl

set corner $::env(CORNER)
set report $::env(REPORT)
set window_report $::env(WINDOW_REPORT)
set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3}

proc fail {message} {
  puts "flat-timing: FAIL, $message"
  exit 1
}

foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF TOP_SDC} {
  if {![file isfile $::env($name)]} {
    fail "$name $::env($name) not found"
  }
}

# DESIGN
read_liberty $tech(cell_lib,$corner)
read_liberty $tech(sram_lib,$corner)
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mud
foreach lane $lanes {
  if {[llength [get_cells $lane]] != 1 || [get_property [get_cells $lane] ref_name] ne "mud_lane"} {
    fail "$lane is not an instance of mud_lane"
  }
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
# A driver with no load, such as an unused input port, may stay without
# parasitics. Any other driver that is not annotated, or only in part,
# means a SPEF did not fit.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count"
}
set loaded {}
foreach name [split $annotation \n] {
  if {[regexp {^Found \d+ } $name]} {
    continue
  }
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
}

# CONSTRAINTS
# The tree is built, so the SDC's port budgets take the mean register
# arrival. The view derates on the lane's Liberty cell have nothing to match
# here, because every lane is read as its netlist, and only that warning
# may appear.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(TOP_SDC)} message]
set log [sta::redirect_string_end]
if {$status} {
  fail "$::env(TOP_SDC): $message"
}
foreach line [split $log \n] {
  if {[regexp {Warning|WARNING|Error|ERROR} $line] && ![regexp {cell 'mud_lane' not found} $line]} {
    fail "$::env(TOP_SDC): $line"
  }
}
set_propagated_clock [all_clocks]

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The worst path over every path group: unsorted, the first path is the
# first group's, which named a recovery endpoint in a lane on closure runs 7
# and 8 while the worst path was a clock-gating check.
set setup_path [get_full_name [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] endpoint]]
set hold_path [get_full_name [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] endpoint]]

# CORE CLOCK ARRIVALS
# Every edge-triggered register on clk counts, in the top and in the lanes.
# SRAMs are clocked early on purpose and clock gates are no sinks, so both
# are left out. Registers on axil_clk belong to the AXI4-Lite domain.
set clock [get_clocks clk]
set count 0
set latest -1e9
set earliest 1e9
set arrivals [dict create top {}]
foreach lane $lanes {
  dict set arrivals $lane {}
}
foreach pin [get_pins -hierarchical -of_objects [all_registers -edge_triggered -cells] -filter "is_clock"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $tech(sram)} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
    fail "no clk arrival at $name"
  }
  incr count
  set part [lindex [split $name /] 0]
  if {$part ni $lanes} {
    set part top
  }
  dict lappend arrivals $part [list $arrival $name]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
}
if {$count == 0} {
  fail "no register clock pins on clk"
}
dict for {part entries} $arrivals {
  if {[llength $entries] == 0} {
    fail "no clk registers in $part"
  }
}

# WINDOW AROUND THE AIM
# The aim is the mean clk arrival of the top's own registers at this corner.
# The top's tree stage hangs every gate and lane on its estimate of the same
# mean at the slow corner, but only the measured mean holds at each corner.
set window 0.25
set total 0.0
foreach entry [dict get $arrivals top] {
  set total [expr {$total + [lindex $entry 0]}]
}
set aim [expr {$total / [llength [dict get $arrivals top]]}]
set misses {}
set rows {}
foreach part [concat top $lanes] {
  set entries [lsort -real -index 0 [dict get $arrivals $part]]
  lassign [lindex $entries 0] low low_pin
  lassign [lindex $entries end] high high_pin
  set early [expr {$low - $aim}]
  set late [expr {$high - $aim}]
  set result PASS
  if {$early < -$window || $late > $window} {
    set result FAIL
    lappend misses [format "%s %+.3f to %+.3f ns" $part $early $late]
  }
  lappend rows [format "%-9s %5d  %+7.3f  %+7.3f  %s  %s  %s" $part [llength $entries] $early $late $result $low_pin $high_pin]
}

# REPORT
set channel [open $report w]
puts $channel "corner $corner"
puts $channel "unannotated_drivers $unannotated, none loaded"
puts $channel [format "setup_wns %.3f %s" $setup_wns $setup_path]
puts $channel [format "setup_tns %.3f" $setup_tns]
puts $channel [format "hold_wns %.3f %s" $hold_wns $hold_path]
puts $channel "clock_pins $count"
puts $channel [format "insertion_latest %.3f %s" $latest $latest_pin]
puts $channel [format "insertion_earliest %.3f %s" $earliest $earliest_pin]
puts $channel [format "skew %.3f" [expr {$latest - $earliest}]]
foreach part {lanes top} {
  set values {}
  dict for {name entries} $arrivals {
    if {($part eq "top") == ($name eq "top")} {
      lappend values {*}[lmap entry $entries {lindex $entry 0}]
    }
  }
  puts $channel [format "range_%s %.3f %.3f" $part [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $channel

# The window goes to a report of its own beside the corner's report.
set channel [open $window_report w]
puts $channel [format "%s: aim %.3f ns, mean clk arrival of the top's %d registers, window +-%.2f ns" \
  $corner $aim [llength [dict get $arrivals top]] $window]
puts $channel "part     pins     early     late  result  earliest  latest"
foreach row $rows {
  puts $channel $row
}
if {[llength $misses] > 0} {
  puts $channel "flat-timing window: FAIL, $corner [join $misses {, }]"
} else {
  puts $channel "flat-timing window: PASS, $corner"
}
close $channel
