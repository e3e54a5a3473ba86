source flow/common.tcl
set_thread_count 4
set level mud

# HOLD AT THE FAST CORNER, ONE MODE
# Lists every endpoint under the ECO round's hold margin in one mode, with
# the fast corner alone loaded, as sign-off times it. With several corners in
# one session, axil_clk (generated from clk) takes the slow corner's source
# latency in the fast view, and on closure run 15's ECO the clk to axil_clk
# paths read up to -1.55 ns of hold there against +1.7 ns alone.
# flow/eco/timing.tcl runs this session once for each mode and gives the
# listed endpoints delay cells.
if {$corners ne "fast_1p32V_m40C"} {
  fail "the ECO's hold list is read with the fast corner alone, not $corners"
}
foreach name {ECO_START HOLD_MODE HOLD_MARGIN HOLD_LIST} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(HOLD_MODE)
read_liberty -corner fast_1p32V_m40C $::env(LANE_VIEWS)/mud_lane_fast_1p32V_m40C.lib
read_db $::env(ECO_START)/mud.odb
set_dont_use $tech(dont_use)
apply_layer_rc
set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_propagated_clock [all_clocks]
read_spef -corner fast_1p32V_m40C $::env(ECO_START)/spef/${level}_fast_1p32V_m40C.spef

set hold_margin $::env(HOLD_MARGIN)
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin -format end
set text [sta::redirect_string_end]
set listed {}
foreach line [split $text \n] {
  if {[regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?[-\d.]+\s+[-\d.]+\s+(-?[\d.]+)} $line -> pin_name slack]
      && $pin_name ni [dict keys $listed]} {
    dict set listed $pin_name $slack
  } elseif {[regexp {VIOLATED|MET} $line]} {
    fail "hold list: line not read: $line"
  }
}
set channel [open $::env(HOLD_LIST) w]
dict for {pin_name slack} $listed {
  puts $channel "$pin_name $slack"
  puts [format "hold list %s: %s %.3f ns" $mode $pin_name $slack]
}
close $channel
report_worst_slack -min
if {[info exists ::env(HOLD_REPORT)]} {
  report_worst_slack -min > $::env(HOLD_REPORT)
}
puts "hold list $mode: [dict size $listed] endpoints under $hold_margin ns at the fast corner"
