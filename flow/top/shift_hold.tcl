source flow/common.tcl
set level mud
set reports build/$level/eco3/reports
file mkdir $reports

# SHIFT-MODE HOLD AT THE FAST CORNER
# The ECO rounds time func mode. Shift mode counts port budgets from 0 ns,
# so an input port's path can fall short of hold there alone. This session
# loads only the fast corner, as sign-off does, and lists every endpoint
# under the ECO's hold margin for the third round to mend.
if {$corners ne "fast_1p32V_m40C"} {
  fail "shift-mode hold is read with the fast corner alone, not $corners"
}
read_liberty -corner fast_1p32V_m40C $::env(LANE_VIEWS)/mud_lane_fast_1p32V_m40C.lib
load_stage $level eco2
set ::clock_tree_built 1
read_constraints constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
read_spef -corner fast_1p32V_m40C build/$level/eco2/spef/${level}_fast_1p32V_m40C.spef

set hold_margin $::env(HOLD_MARGIN)
report_checks -path_delay min -from [all_inputs] -group_path_count 20 -format full_clock_expanded > $reports/shift_hold_ports.rpt
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin -format end
set text [sta::redirect_string_end]
set endpoints {}
foreach line [split $text \n] {
  if {[regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?[-\d.]+\s+[-\d.]+\s+(-?[\d.]+)} $line -> pin_name slack] && $pin_name ni $endpoints} {
    lappend endpoints $pin_name
    puts [format "shift hold %s %.3f ns" $pin_name $slack]
  }
}
set channel [open build/$level/eco3/shift_hold.txt w]
foreach pin_name $endpoints {
  puts $channel $pin_name
}
close $channel
puts "shift hold: [llength $endpoints] endpoints under $hold_margin ns at the fast corner"
