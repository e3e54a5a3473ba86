source flow/common.tcl
set level mud_lane
set views build/$level/abstract
set reports $views/reports
file mkdir $reports

# Parasitics exist only for the routed lane, whatever ABSTRACT_STAGE says.
load_stage $level final
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# One SPEF a corner, scaled from the kit's nominal rules as sign-off scales
# them (write_corner_spefs in flow/common.tcl).
set start [clock seconds]
write_corner_spefs $views/$level "$level final"
puts [format "extracted in %d s" [expr {[clock seconds] - $start}]]
foreach corner $corners {
  read_spef -corner $corner $views/${level}_$corner.spef
}

# ANNOTATION CHECK
# A SPEF that misses nets leaves them on wire-load estimates without notice.
# Drivers whose net has no load (the tree's dummy loads, unused outputs)
# carry no wire and are left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation match listed]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}
set block [ord::get_db_block]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "report_parasitic_annotation names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
    lappend unannotated $name
  }
}
puts "unannotated drivers: $listed, of which [llength $unannotated] drive a load"
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers without parasitics (first [lrange $unannotated 0 4])"
}

# TIMING
# Setup is read at the slow corner and hold at every corner, with the
# scan controls held at 0 by the SDC.
check_endpoints $reports/check_setup.rpt
report_worst_slack -max > $reports/wns.rpt
report_tns -max > $reports/tns.rpt
report_worst_slack -min > $reports/hold.rpt
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 10 -fields {slew cap fanout} > $reports/paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt

# CONSTRAINTS
# The lane's constraints as the timer resolved them on the routed lane,
# for flat timing at the top.
write_sdc -no_timestamp $views/$level.sdc
