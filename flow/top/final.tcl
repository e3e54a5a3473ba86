source flow/common.tcl
set_thread_count 4
set level mud
set reports build/$level/final/reports
file mkdir $reports

foreach corner $corners {
  read_liberty -corner $corner $::env(LANE_VIEWS)/mud_lane_$corner.lib
}
load_stage $level eco3
global_connect
check_supplies {VDD VSS}

# DATABASE AND VIEWS
# Written before extraction, which drops the router's patches.
save_stage $level final
write_def build/$level/final/$level.def
write_verilog build/$level/final/$level.v
write_verilog -include_pwr_gnd build/$level/final/${level}_power.v

# EXTRACTION
# One SPEF a corner, scaled from the kit's nominal rules as the lane's
# hand-off SPEF is and as sign-off scales them (write_corner_spefs in
# flow/common.tcl), so that flat timing reads both levels alike.
write_corner_spefs build/$level/final/$level "$level final"
foreach corner $corners {
  read_spef -corner $corner build/$level/final/${level}_$corner.spef
}

# EXTRACTED TIMING
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set corner slow_1p08V_125C
check_endpoints $reports/check_setup.rpt
report_worst_slack -max > $reports/wns.rpt
report_tns -max > $reports/tns.rpt
report_worst_slack -min > $reports/hold.rpt
report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} > $reports/paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $reports/hold_paths.rpt
report_clock_skew > $reports/skew.rpt
tee -quiet -file $reports/area.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
