source flow/common.tcl
set_thread_count 4
set level mud

# EXTRACTED TIMING OF THE ECO'S FINAL STAGE, ONE CORNER
# flow/eco/final.tcl runs this session twice on its own database and
# extraction: with the slow corner alone for setup, the electrical limits
# and the endpoint check, and with the fast corner alone for hold. With
# several corners loaded, axil_clk (generated from clk) takes the slow
# corner's source latency in the fast view (flow/eco/hold_list.tcl).
foreach name {ECO_OUT CORNERS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {[llength $corners] != 1} {
  fail "the ECO's final reports are timed one corner at a time, not $corners"
}
set corner [lindex $corners 0]
set out $::env(ECO_OUT)
set reports $out/reports
read_liberty -corner $corner $::env(LANE_VIEWS)/mud_lane_$corner.lib
read_db $out/$level.odb
set_dont_use $tech(dont_use)
apply_layer_rc
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $out/${level}_$corner.spef
switch $corner {
  slow_1p08V_125C {
    check_endpoints $reports/check_setup.rpt
    report_worst_slack -max > $reports/wns.rpt
    report_tns -max > $reports/tns.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/paths.rpt
    tee -quiet -file $reports/area.rpt {report_design_area}
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  }
  fast_1p32V_m40C {
    report_worst_slack -min > $reports/hold.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $reports/hold_paths.rpt
  }
  default {
    fail "no final reports for the corner $corner"
  }
}
puts "eco final reports, $corner: done"
