source flow/common.tcl
set level mud_lane
set reports build/$level/cts/reports
file mkdir $reports

load_stage $level place
read_constraints constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK GATES
# Each bank's own gate is taken off the clock before the tree is built and
# hung on the finished tree where its bank is clocked early. Left in, the
# builder would balance the bank with the flops that it should lead.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tech(sram)} {
    continue
  }
  set gate [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    fail "[$inst getName]/A_CLK is not driven by a clock gate"
  }
  lappend sram_gates $gate $inst
}
if {[llength $sram_gates] != 4} {
  fail "expected 2 SRAM clock gates, found [expr {[llength $sram_gates] / 2}]"
}
# Each bank's gate sits behind its engine's gate, so the tap must be found
# on that engine's own branch.
set branch_nets {}
foreach {gate sram} $sram_gates {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] eq "NULL"} {
    fail "[$gate getName]/CLK is unconnected"
  }
  lappend branch_nets [$pin getNet]
  $pin disconnect
}

# CLOCK TREE
# The kit's Liberty limits every buffer to a fanout of 8, which binds the
# tree as well, so leaves are clustered by 8.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEAN REGISTER CLOCK
set corner slow_1p08V_125C
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  fail "no register clock arrivals"
}
set mean_arrival [expr {$total / $count}]
puts [format "mean register clock arrival %.3f ns over %d pins" $mean_arrival $count]

# SRAM CLOCK TAPS
# The bank should be clocked 0.6 to 0 ns ahead of the registers, aimed at
# 0.4 ns. Taps are nets of the gate's branch with a pin within 120 um, and
# the tap whose bank clock lands nearest the aim is kept.
set early_aim 0.4

proc net_distance {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
  }
  return $nearest
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

foreach {gate sram} $sram_gates branch_net $branch_nets {
  set pin [$gate findITerm CLK]
  set tree_nets [list $branch_net]
  for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    foreach iterm [[lindex $tree_nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree_nets [$output getNet]
          }
        }
      }
    }
  }
  set sram_clock_pin [get_pins "[$sram getName]/A_CLK"]
  if {[llength $sram_clock_pin] != 1} {
    fail "[$sram getName]/A_CLK not found by STA"
  }
  lassign [$gate getLocation] gate_x gate_y
  set candidates {}
  foreach net $tree_nets {
    if {[net_distance $net $gate_x $gate_y] <= 120 * $dbu} {
      lappend candidates $net
    }
  }
  if {[llength $candidates] == 0} {
    puts "no net of [$branch_net getName] within 120 um of [$gate getName], trying all of them"
    set candidates $tree_nets
  }

  # A full estimate takes seconds, so only the four taps whose predicted
  # bank clock lies nearest the aim are tried. The prediction adds the
  # gate's own delay, measured on the nearest tap, to the tap's arrival.
  set nearest_net [lindex [lsort -real -index 1 [lmap net $candidates {list $net [net_distance $net $gate_x $gate_y]}]] 0 0]
  $pin connect $nearest_net
  estimate_parasitics -placement
  set offset [expr {[get_property $sram_clock_pin arrival_max_rise] - [net_arrival $nearest_net]}]
  $pin disconnect
  set ranked [lsort -real -index 1 [lmap net $candidates {
    list $net [expr {abs($mean_arrival - [net_arrival $net] - $offset - $early_aim)}]
  }]]
  set best ""
  set best_error 1e9
  foreach entry [lrange $ranked 0 3] {
    set net [lindex $entry 0]
    $pin connect $net
    estimate_parasitics -placement
    set arrival [get_property $sram_clock_pin arrival_max_rise]
    set error [expr {abs($mean_arrival - $arrival - $early_aim)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    $pin disconnect
  }
  $pin connect $best
  estimate_parasitics -placement
  set arrival [get_property $sram_clock_pin arrival_max_rise]
  set ahead [expr {$mean_arrival - $arrival}]
  puts [format "%s on %s, bank clock %.3f ns, %.3f ns ahead of the registers" \
    [$sram getName] [$best getName] $arrival $ahead]
  if {$ahead < 0 || $ahead > 0.6} {
    puts "WARNING: [$sram getName] is clocked outside the early window of 0 to 0.6 ns"
  }
}
detailed_placement

# TIMING GRAPH REFRESH
# The timer keeps the clock network that it traced while the gates were off
# the tree, and odb reconnection does not clear it. Left so, both banks'
# A_CLK read as unclocked and their inputs as unconstrained through repair
# and the endpoint check. The network is rebuilt and the SDC read again.
sta::network_changed
read_constraints constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD AND SETUP REPAIR
# Repair runs with the scan controls free, so that shift paths get hold
# repair too. The cells present before it are listed to count the delay
# cells that end up in front of the banks.
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $tech(sram)"] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "A_CLK"} {
    lappend sram_inputs $pin
  }
}
report_checks -path_delay min -to $sram_inputs -scenes $corner -group_path_count 10 > $reports/sram_hold_before.rpt
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# HOLD CELLS AT THE SRAM INPUTS
set sram_hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tech(sram)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[dict exists $before [$cell getName]] || [llength [$cell getITerms]] > 4} {
        break
      }
      dict set sram_hold_cells [$cell getName] [$inst getName]
      set net [[lindex [lmap term [$cell getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
    }
  }
}
set channel [open $reports/sram_hold_cells.rpt w]
dict for {cell bank} $sram_hold_cells {
  puts $channel "$bank $cell"
}
close $channel
puts "hold cells added in front of the banks: [dict size $sram_hold_cells]"

# TIMING
# The checkpoint and reports are written ahead of the endpoint check so that
# a failed stage can be inspected. make removes the checkpoint when the
# stage fails.
save_stage $level cts
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max > $reports/wns.rpt
report_tns -max > $reports/tns.rpt
report_worst_slack -min > $reports/hold.rpt
report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} > $reports/paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $reports/hold_paths.rpt
report_checks -path_delay min -to $sram_inputs -scenes $corner -group_path_count 10 > $reports/sram_hold.rpt
report_clock_skew > $reports/skew.rpt
tee -quiet -file $reports/area.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_endpoints $reports/check_setup.rpt
