# ROUTING OF THE CHANGED NETS
# Sourced by the ECO stages after their edits, with signatures holding each
# net's pins from before them. A net whose pins changed loses its wires and
# is routed again; the rest keep theirs.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "$route_label: nets routed again: $touched"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
filler_placement $tech(fill_cells)
check_placement -verbose
global_connect

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
set route_args [list -output_drc $reports/drc.rpt -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $reports/antenna_round.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas [lindex $tech(antenna_cell) 0] -iterations 1 -ratio_margin 30
  detailed_placement
  filler_placement $tech(fill_cells)
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
puts [format "%s: route and %d antenna rounds took %.1f min" $route_label $rounds [expr {([clock seconds] - $start) / 60.0}]]

# CHECKS
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
check_supplies {VDD VSS}
set channel [open $reports/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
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
puts $channel "nets routed again $touched"
puts $channel "antenna rounds $rounds"
puts $channel "router markers $drc_count"
puts $channel "antenna nets $antenna_nets"
puts $channel "unrouted nets [llength $unrouted]"
close $channel
tee -quiet -file $reports/area.rpt {report_design_area}
if {$drc_count > 0 || [llength $unrouted] > 0 || $antenna_nets > 0} {
  write_db $out/mud.rejected.odb
  fail "$route_label: routing not clean: $drc_count router markers, $antenna_nets antenna nets, [llength $unrouted] unrouted nets"
}

proc save_eco_stage {out} {
  write_db $out/mud.odb
}
