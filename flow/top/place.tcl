source flow/common.tcl
set_thread_count 4
set level mud
set reports build/$level/place/reports
file mkdir $reports

foreach corner $corners {
  read_liberty -corner $corner $::env(LANE_VIEWS)/mud_lane_$corner.lib
}
load_stage $level pdn
read_constraints constraints/$level.func.sdc

# Scan enable and test mode are left free while the design is repaired, so
# that their nets get buffered like any other. Timing is then read with the
# SDC's case analysis back in place.
unset_case_analysis [get_ports {scan_en test_mode}]

# ROUTING LAYERS
# Signals may use every layer up to TopMetal1. TopMetal2 carries the grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# GLOBAL PLACEMENT
# The top region is sparse, so a target density well above the average keeps
# each unit together beside the SRAMs and lane pins that it serves.
global_placement -timing_driven -density 0.50 -pad_left 1 -pad_right 1

# The arm regions only hold the named registers of their units, since the
# flattened logic between them has lost its module names. They guide global
# placement and are removed before legalization, where the unnamed cells
# beside them would otherwise count as intruders.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
# The lanes' chains pass straight through the top. The top stitches its own
# flops into two chains on clk and one on stream_clk.
set scan_chains [list \
  [list "scan_in\[16\]" "scan_out\[16\]" clk] \
  [list "scan_in\[17\]" "scan_out\[17\]" clk] \
  [list "scan_in\[18\]" "scan_out\[18\]" stream_clk]]
set scan_enable scan_en
source flow/scan/stitch.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# TIMING
# Setup is read at the slow corner with the SDC's derates, and hold over
# every corner.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set corner slow_1p08V_125C
check_endpoints $reports/check_setup.rpt
report_worst_slack -max > $reports/wns.rpt
report_tns -max > $reports/tns.rpt
report_worst_slack -min > $reports/hold.rpt
report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} > $reports/paths.rpt
tee -quiet -file $reports/area.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage $level place
write_verilog build/$level/place/$level.v
write_def build/$level/place/$level.def
