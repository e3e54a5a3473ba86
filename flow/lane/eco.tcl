source flow/common.tcl
set level mud_lane
set reports build/$level/eco/reports
file mkdir $reports

load_stage $level drt
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
foreach corner $corners {
  read_spef -corner $corner build/$level/drt/spef/${level}_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The routed lane's extracted timing, before the changes
report_worst_slack -max > $reports/wns_before.rpt
report_worst_slack -min > $reports/hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_before.rpt

set locations [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# BANK CLOCK GATES
# A bank's clock gate is placed where the tree's tap lies, which left one
# 350 um from its bank and broke the clock slew limit at A_CLK. Each gate
# moves to just above its bank's clock pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tech(sram)} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[[$inst getBBox] yMax] + int(2 * $tech(row_height) * $dbu)}]
  $gate setLocation $x $y
  puts "[$gate getName] moved to [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# REPAIR
# Slew and capacitance first (an SRAM output over its 64 fF), then hold at
# every corner with the extracted parasitics.
repair_design

# SRAM OUTPUTS
# repair_design has no estimate of the routed wires here (EST-0027) and
# left SRAM outputs over their 64 fF limit on the extraction. Each output
# that the extraction puts above 56 fF at the slow corner gets a buffer at
# its pin, which then drives the long wire. With the limit itself as the
# bound, A_DOUT[15] of engine 0's bank read 64.14 fF at sign-off.
set sram_buffers 0
set sram_cap_aim 0.056
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $tech(sram)"] -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  if {[llength $net] != 1} {
    continue
  }
  sta::redirect_string_begin
  report_net -corner slow_1p08V_125C -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
    fail "no capacitance reported for [get_full_name $net]"
  }
  set cap [expr {$high ne "" ? $high : $low}]
  if {$cap <= $sram_cap_aim} {
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 2 * $tech(row_height)}]
  insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 -buffer_name sram_output_buffer -net_name sram_output_net -location [list $x $y]
  puts [format "%s at %.1f fF gets a buffer" [get_full_name $pin] [expr {$cap * 1000}]]
  incr sram_buffers
}
puts "SRAM outputs buffered at their pins: $sram_buffers"

# CLOCK PIN SLEW
# A register clock pin above 135 ps of slew at the typical corner is read in
# a session of its own with that corner alone (flow/lane/clock_slew.tcl).
# Where the pin's net is driven by a tree buffer below sg13g2_buf_16, that
# buffer is sized up to sg13g2_buf_16 once, which lowers the slew of every
# pin on the net and brings them slightly earlier. On closure run 13 the
# nine pins over the aim hung on one leaf net of 893 um behind a leaf delay
# buffer (sg13g2_buf_4), and a buffer beside each of them put those flops
# 0.3 ns after the rest at the slow corner, which failed the lane's share
# of the core skew. Only a pin whose net has no such driver gets an
# sg13g2_buf_4 beside it, which drives its pin alone.
if {[catch {exec env CORNERS=typ_1p20V_25C CLOCK_SLEW_AIM=0.135 openroad -no_init -threads 4 -exit \
    -log build/$level/eco/clock_slew.log flow/lane/clock_slew.tcl} message]} {
  fail "clock slew session stopped: [string range $message end-400 end]"
}
set channel [open $reports/clock_slew.txt]
set slew_pins [split [string trim [read $channel]] \n]
close $channel
set slew_buffers 0
set slew_drivers [dict create]
foreach pin_name $slew_pins {
  if {$pin_name eq ""} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} $driver_master]} {
      dict set slew_drivers [$driver_inst getName] $driver_master
      continue
    }
  }
  set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell sg13g2_buf_4 -buffer_name clock_slew_buffer \
    -net_name clock_slew_net -location [list $x $y]
  incr slew_buffers
}
dict for {name master} $slew_drivers {
  replace_cell $name sg13g2_buf_16
  puts "clock slew: $name sized from $master to sg13g2_buf_16"
}
puts "register clock pins given a buffer for slew: $slew_buffers, tree buffers sized up: [dict size $slew_drivers]"

# RESET INTO THE CLOCK GATES
# Every core clock gate's test enable takes the core reset, so that the
# gates open while rst_n is asserted. That path starts at the rst_n port
# with its 3 ns budget and ends at the gate's setup check ahead of the
# clock edge, and after the ECO's rerouting it read 0.02 ns short at
# sign-off (an sg13g2_buf_2 driving 0.39 pF at 1.24 ns of slew). Each
# buffer in the fan-in of a gate's SCE pin is sized to sg13g2_buf_8.
set reset_sized 0
set cone [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend frontier [[$inst findITerm SCE] getNet]
  }
}
# Back through combinational cells, twelve levels at most.
for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach net $frontier {
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $cone [$inst getName]] || [string match sg13g2_*df* $master]
        || [string match sg13g2_*lgcp* $master] || [$inst isBlock]} {
      continue
    }
    dict set cone [$inst getName] $master
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
dict for {name master} $cone {
  if {[regexp {^sg13g2_buf_[124]$} $master]} {
    replace_cell $name sg13g2_buf_8
    incr reset_sized
  }
}
puts "buffers sized up in the fan-in of the clock gates' test enables: $reset_sized"

# SETUP ON THE EXTRACTION
# The routed lane of the first closure run with the refitted RC read 0.01 ns
# short at the slow corner (addback_i[19]_reg into an engine's derotation,
# through sg13g2_buf_1 cells at a fanout of eight). Cells are only sized
# here: buffering, buffer removal, cloning and pin swaps would change nets
# that keep their wires.
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -skip_vt_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net of a cell that is new or has moved loses its wires, so that the
# incremental global route and the detailed route take it afresh.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
filler_placement $tech(fill_cells)
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set route_args [list -output_drc $reports/drc.rpt -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas [lindex $tech(antenna_cell) 0] -iterations 1 -ratio_margin 30
  detailed_placement
  filler_placement $tech(fill_cells)
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
puts [format "ECO route and %d antenna rounds took %.1f min" $rounds [expr {([clock seconds] - $start) / 60.0}]]

# CHECKS
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
check_supplies {VDD VSS}
set channel [open $reports/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set channel [open $reports/summary.rpt w]
puts $channel "drc markers $drc_count"
puts $channel "antenna nets $antenna_nets"
puts $channel "unrouted nets [llength $unrouted]"
puts $channel "nets routed again [dict size $touched]"
close $channel
tee -quiet -file $reports/area.rpt {report_design_area}
if {$drc_count > 0 || $antenna_nets > 0 || [llength $unrouted] > 0} {
  write_db build/$level/eco/$level.rejected.odb
  fail "ECO routing not clean: $drc_count DRC markers, $antenna_nets antenna nets, [llength $unrouted] unrouted nets"
}
save_stage $level eco
