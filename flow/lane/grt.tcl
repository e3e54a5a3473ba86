source flow/common.tcl
set level mud_lane
set reports build/$level/grt/reports
file mkdir $reports

load_stage $level cts
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set block [ord::get_db_block]

# PORT BUFFERS
# Every signal port gets a buffer of its own, as the sign-off electrical
# check asks. Added in the ECO, the buffers crowded the routed inner corner
# and its incremental global route ended congested (DRT-0352), so they are
# placed and routed with the rest.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# DIODES AT THE INPUT PINS
# The abstract that the top reads carries no antenna values, so the top's
# wire to a lane input is never counted against the gates behind it. A diode
# is placed at every signal input now, before the first route.
set antenna_master [[ord::get_db] findMaster [lindex $tech(antenna_cell) 0]]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$antenna_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$antenna_master getHeight])}]
  set diode [odb::dbInst_create $block $antenna_master antenna_input_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "diodes at input pins: $diodes"
detailed_placement
check_placement -verbose
global_connect

# GLOBAL ROUTE
source $tech(route_layers)
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Setup reads worse with routed wire estimates than after the tree, so the
# design is repaired again here, with the scan controls free as in the tree
# stage, and only the nets that legalization moved are routed again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ANTENNAS
repair_antennas [lindex $tech(antenna_cell) 0] -iterations 5 -ratio_margin 30
global_connect
check_antennas -report_file $reports/antenna.rpt
check_supplies {VDD VSS}

# TIMING
set corner slow_1p08V_125C
estimate_parasitics -global_routing
check_endpoints $reports/check_setup.rpt
report_worst_slack -max > $reports/wns.rpt
report_tns -max > $reports/tns.rpt
report_worst_slack -min > $reports/hold.rpt
report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} > $reports/paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $reports/hold_paths.rpt
tee -quiet -file $reports/area.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage $level grt
write_def build/$level/grt/$level.def
