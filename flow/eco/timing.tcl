source flow/common.tcl
set_thread_count 8
set level mud
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports

# TIMING ROUND
# Setup and hold are repaired on the extraction of the logic ECO's routing,
# to the margins of the top's second ECO round, and only the nets that
# changed are routed again.
foreach corner $corners {
  read_liberty -corner $corner $::env(LANE_VIEWS)/mud_lane_$corner.lib
}
read_db $::env(ECO_START)/mud.odb
set_dont_use $tech(dont_use)
apply_layer_rc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START)/spef/${level}_$corner.spef
}
report_worst_slack -max > $reports/wns_before.rpt
report_tns -max > $reports/tns_before.rpt
report_worst_slack -min > $reports/hold_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
remove_fillers
set before [design_figures]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source $tech(route_layers)
global_route -start_incremental

# REPAIR
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10 -setup_margin 0.05
detailed_placement
check_placement -verbose
report_repair_cost "ECO timing round" $before

set route_label timing
source flow/eco/route.tcl
save_eco_stage $out
