source flow/common.tcl
set_thread_count 8
set level mud
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
set route_label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "timing"}]

# TIMING ROUNDS
# Setup and hold are repaired on the extraction of the stage before (the
# logic ECO's routing, then the first round's), setup at the slow corner
# and hold at the fast corner, each timed alone, and only the nets that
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
# The round runs with the slow corner alone (CORNERS in flow/eco/eco.mk),
# for setup and the electrical limits. Hold is listed by sessions of their
# own with the fast corner alone, one for each mode (flow/eco/hold_list.tcl),
# because with several corners loaded the fast view takes axil_clk's source
# latency from the slow corner: on closure run 15's ECO that showed the
# copied read-data paths from clk into axil_clk registers at -1.55 ns of
# hold that the fast corner alone puts at no miss, and the resizer's hold
# repair then put 288 buffers and delay cells on them and on the core reset
# synchronizer's output, which cost the lanes' reset recovery 1.0 ns in the
# flat timing check. The setup repair can stop with RSZ-0074, as in the
# top's second ECO round, and is then run again without buffering.
if {$corners ne "slow_1p08V_125C"} {
  fail "the ECO's timing round runs with the slow corner alone, not $corners"
}
proc setup_repair {} {
  if {[catch {repair_timing -setup -setup_margin 0.05 -repair_tns 100} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "setup repair stopped with RSZ-0074, run again with -skip_buffering"
    if {[catch {repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering} message]} {
      if {![string match *RSZ-0074* $message]} {
        error $message
      }
      puts "setup repair stopped with RSZ-0074 again"
    }
  }
}

set hold_margin 0.02
set hold_endpoints [dict create]
foreach mode {func shift} {
  set list_file $out/hold_$mode.txt
  file delete $list_file
  # the func session's worst hold is the round's hold before its changes
  set report_env [expr {$mode eq "func" ? [list HOLD_REPORT=$reports/hold_before.rpt] : {}}]
  if {[catch {exec env CORNERS=fast_1p32V_m40C ECO_START=$::env(ECO_START) HOLD_MODE=$mode HOLD_MARGIN=$hold_margin \
      HOLD_LIST=$list_file LANE_VIEWS=$::env(LANE_VIEWS) {*}$report_env openroad -no_init -threads 4 -exit \
      -log $out/hold_$mode.log flow/eco/hold_list.tcl} message]} {
    fail "$mode hold list session stopped: [string range $message end-400 end]"
  }
  if {![file isfile $list_file]} {
    fail "$mode hold list session wrote no list"
  }
  set channel [open $list_file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      fail "hold list line not read: $line"
    }
    lassign $line pin_name slack
    if {![dict exists $hold_endpoints $pin_name] || $slack < [dict get $hold_endpoints $pin_name]} {
      dict set hold_endpoints $pin_name $slack
    }
  }
  close $channel
}
puts "$route_label: [dict size $hold_endpoints] endpoints under $hold_margin ns of hold at the fast corner"

repair_design -slew_margin 15 -cap_margin 15
setup_repair

# HOLD PINS
# Each listed endpoint gets delay cells in front of its pin, enough for its
# miss at the fast corner (about 0.3 ns a long cell and 0.15 ns a short one
# there), as far as its setup at the slow corner allows: the long cell where
# the pin has 1 ns of setup per cell, the short one where it has 0.45 ns.
# An endpoint left short is reported and comes back in the next round's
# list.
set delay_cells 0
set left_short {}
dict for {pin_name slack} $hold_endpoints {
  set need [expr {$hold_margin - $slack}]
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    fail "hold endpoint $pin_name not found"
  }
  set setup [get_property $pins slack_max]
  if {$need > 0.15} {
    set cell sg13g2_dlygate4sd3_1
    set count [expr {int(ceil($need / 0.3))}]
    set cost 1.0
  } else {
    set cell sg13g2_dlygate4sd1_1
    set count 1
    set cost 0.45
  }
  set count [expr {min($count, 3)}]
  set inserted 0
  while {$inserted < $count && $setup >= $cost} {
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $cell -buffer_name eco_hold
    incr inserted
    set setup [get_property [get_pins $pin_name] slack_max]
  }
  incr delay_cells $inserted
  puts [format "%s: hold %s %.3f ns, %d of %d %s, setup then %.3f ns" $route_label $pin_name $slack $inserted $count $cell $setup]
  if {$inserted < $count} {
    lappend left_short $pin_name
  }
}
puts "$route_label: $delay_cells delay cells, [llength $left_short] endpoints left short of hold: $left_short"

# SLEW AFTER HOLD
# Delay cells load the copied drive-1 gates: on closure run 15 a buf_8 from
# the second round's hold repair left eco_cell_232 (o21ai_1) at 2.70 ns of
# slew against 2.507 ns. Where delay cells went in, the electrical repair
# runs again after them, with the margin that also leaves room for the
# antenna diodes that routing adds, and setup once more. That repair can
# stop with RSZ-0074 on a net that the first repairs changed, as it did in
# a second round on closure run 15's build; it is then reported, and
# sign-off's electrical check judges the slew.
if {$delay_cells > 0} {
  if {[catch {repair_design -slew_margin 15 -cap_margin 15} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "$route_label: electrical repair after the delay cells stopped with RSZ-0074"
  }
  setup_repair
}
report_worst_slack -max
detailed_placement
check_placement -verbose
report_repair_cost "ECO $route_label round" $before

source flow/eco/route.tcl
save_eco_stage $out
