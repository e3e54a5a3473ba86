source flow/common.tcl
set_thread_count 4
set level mud
set reports build/$level/drt/reports
file mkdir $reports

load_stage $level grt
set block [ord::get_db_block]

# FILL
# Plain fill only, placed before routing. Decap cells are left out.
filler_placement $tech(fill_cells)
check_placement -verbose
global_connect

# DETAILED ROUTE
# Routing stays within Metal1 to TopMetal1 as in the global route.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $reports/drc.rpt -verbose 1

# ANTENNAS
# A net that still breaks the ratio gets diodes from the repair and one
# more routing pass.
set violations [check_antennas -report_file $reports/antenna.rpt]
if {$violations > 0} {
  repair_antennas $tech(antenna_cell) -iterations 5 -ratio_margin 10
  check_placement -verbose
  global_connect
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $reports/drc.rpt -verbose 1
  set violations [check_antennas -report_file $reports/antenna.rpt]
}
check_supplies {VDD VSS}

# DRC COUNT
set channel [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $reports/summary.rpt w]
puts $channel "router markers $markers"
puts $channel "antenna violations $violations"
close $channel
puts "detailed route: $markers router markers, $violations antenna violations"

save_stage $level drt
