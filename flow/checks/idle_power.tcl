source build/tech/setup.tcl

set corner typ_1p20V_25C
set out $::env(OUT)
set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3}

proc fail {message} {
  puts "idle-power: FAIL, $message"
  exit 1
}

foreach name {TOP_NETLIST LANE_NETLIST TOP_SDC LOAD_SAIF IDLE_SAIF} {
  if {![file isfile $::env($name)]} {
    fail "$name $::env($name) not found"
  }
}

# DESIGN
read_liberty $tech(cell_lib,$corner)
read_liberty $tech(sram_lib,$corner)
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mud

# Parasitics are read where both levels have a SPEF. Without them
# the wire loads are left out, and the report says so.
if {[file isfile $::env(TOP_SPEF)] && [file isfile $::env(LANE_SPEF)]} {
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  set wires "read from SPEF"
} else {
  set wires "none"
}

# CONSTRAINTS
# The SDC gives the clocks, which scale the toggle counts, and the drivers
# and loads at the ports. The lane views' derates match nothing here.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(TOP_SDC)} message]
set log [sta::redirect_string_end]
if {$status} {
  fail "$::env(TOP_SDC): $message"
}
foreach line [split $log \n] {
  if {[regexp {Warning|WARNING|Error|ERROR} $line] && ![regexp {cell 'mud_lane' not found} $line]} {
    fail "$::env(TOP_SDC): $line"
  }
}
set_propagated_clock [all_clocks]

# WINDOWS
# Each window's activity replaces the last one's on every pin it names, and
# both files name the same pins.
set channel [open $out/power.rpt w]
puts $channel "wires $wires"
foreach window {load idle} saif [list $::env(LOAD_SAIF) $::env(IDLE_SAIF)] {
  read_saif -scope $::env(SAIF_SCOPE) $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -digits 6
  set power [sta::redirect_string_end]
  puts $channel "WINDOW $window"
  puts $channel $annotation
  puts $channel $power
}
close $channel
