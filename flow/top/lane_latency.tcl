# PLANNED LANE LATENCY AT PLACEMENT
# With ideal clocks the timer takes a lane's registers to be clocked at the
# lane's clk pin less the view's longest clock tree path, so they read as
# early as the lane's latest register. The clock tree aims the middle of the
# view's shortest and longest path at the top's registers (flow/top/cts.tcl),
# so at placement each lane clk pin carries half the difference of the two
# as ideal latency, taken from the view at the slow corner as the tree
# takes it. Closure run 9's final view gives 1.201 and 2.144 ns, so 0.471 ns.
proc lane_view_paths {views corner} {
  set path $views/mud_lane_$corner.lib
  if {![file isfile $path]} {
    error "lane view $path not found"
  }
  set channel [open $path]
  set view [read $channel]
  close $channel
  set paths {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {TYPE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $view match value]} {
      error "the lane view $path gives no ${type}_clock_tree_path at clk"
    }
    lappend paths $value
  }
  return $paths
}

proc set_planned_lane_latency {views} {
  lassign [lane_view_paths $views slow_1p08V_125C] shortest longest
  set latency [expr {($longest - $shortest) / 2}]
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == mud_lane" *] -filter "name == clk"]
  if {[llength $pins] != 4} {
    error "[llength $pins] lane clk pins found, expected 4"
  }
  set_clock_latency $latency $pins
  puts [format "planned lane latency %.3f ns on %d lane clk pins (view paths %.3f to %.3f ns)" \
    $latency [llength $pins] $shortest $longest]
  return $latency
}
