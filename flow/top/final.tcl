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
# hand-off SPEF is (1.11 and 0.89 of resistance and capacitance at the slow
# and fast corners), so that flat timing reads both levels alike. Each
# corner is extracted afresh so that the scaling never compounds, and the
# writer's time stamp is replaced by the level's name.
set rules $tech(platform)/rcx_patterns.rules
if {![file isfile $rules]} {
  fail "extraction rules $rules not found"
}
array set rc_scale {
  slow_1p08V_125C 1.11
  typ_1p20V_25C   1.00
  fast_1p32V_m40C 0.89
}
define_process_corner -ext_model_index 0 nominal
foreach corner $corners {
  set spef build/$level/final/${level}_$corner.spef
  extract_parasitics -ext_model_file $rules
  set scale $rc_scale($corner)
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  if {![regsub {\*DATE "[^"\n]*"} $text "*DATE \"$level final\"" text]} {
    fail "$spef has no *DATE line"
  }
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
}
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
