source flow/common.tcl
set level mud_lane
set reports build/$level/drt/reports
file mkdir $reports

load_stage $level grt
set block [ord::get_db_block]

# FILL
# Only fill cells go in, never decap cells, and they are placed ahead of the
# detailed route so that the router sees their rails.
filler_placement $tech(fill_cells)
check_placement -verbose
global_connect

# DETAILED ROUTE
# Signals stay on Metal1 to Metal5 as in the global route. TopMetal1 holds
# the grid and the supply pins.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set route_args [list -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args

# ANTENNAS
# Diodes need free sites, so the fill is taken out for each round of repair
# and placed again before the route is mended.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas [lindex $tech(antenna_cell) 0] -iterations 5 -ratio_margin 30
  filler_placement $tech(fill_cells)
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
puts [format "detailed route and %d antenna rounds took %.1f min" $rounds [expr {([clock seconds] - $start) / 60.0}]]

# CHECKS
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
check_supplies {VDD VSS}

if {![file isfile $reports/drc.rpt]} {
  fail "the router wrote no DRC report"
}
set channel [open $reports/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# A signal net with two or more pins must carry wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set channel [open $reports/summary.rpt w]
puts $channel "drc markers $drc_count"
puts $channel "antenna nets $antenna_nets"
puts $channel "unrouted nets [llength $unrouted]"
puts $channel "antenna rounds $rounds"
close $channel
tee -quiet -file $reports/area.rpt {report_design_area}
puts "drc markers $drc_count, antenna nets $antenna_nets, unrouted nets [llength $unrouted]"

# A database that fails is kept under another name for inspection, because
# make deletes the stage's own checkpoint on failure.
if {$drc_count > 0 || $antenna_nets > 0 || [llength $unrouted] > 0} {
  write_db build/$level/drt/$level.rejected.odb
  fail "routing not clean: $drc_count DRC markers, $antenna_nets antenna nets, [llength $unrouted] unrouted nets (first [lrange $unrouted 0 4])"
}
save_stage $level drt
