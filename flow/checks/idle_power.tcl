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

# PINS WITHOUT ACTIVITY
# The pins that the last SAIF left without activity, from OpenSTA's own
# list, so that they match its count.
proc unannotated_pins {} {
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set start [string first "Unannotated pins:" $text]
  if {$start < 0} {
    fail "report_activity_annotation gave no list of unannotated pins"
  }
  set pins {}
  foreach line [lrange [split [string range $text $start end] \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      fail "unannotated pin $name not found"
    }
    lappend pins $pin
  }
  return $pins
}

# A pin that STA holds at a logic value (a tie cell's net, a constant in
# the netlist or the SDC's case analysis) never toggles. Where the SAIF
# misses one, it gets zero activity from a SAIF of the constants, written
# under the same scope. This annotates it, and leaves the rule on every
# other pin as it is.
proc annotate_constants {pins path} {
  global scope
  set tree [dict create]
  set count 0
  foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
      continue
    }
    if {[get_property $pin is_port]} {
      set instance {}
      set name [get_full_name $pin]
    } else {
      set instance [split [get_full_name [get_cells -of_objects $pin]] /]
      set name [get_property $pin lib_pin_name]
    }
    dict lappend tree $instance [list $name $value]
    incr count
  }
  set channel [open $path w]
  puts $channel "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ns)\n(DURATION 1)"
  set open_scopes {}
  foreach instance [lsort [dict keys $tree]] {
    set hierarchy [concat [split $scope /] $instance]
    set common 0
    while {$common < [llength $open_scopes] && $common < [llength $hierarchy]
           && [lindex $open_scopes $common] eq [lindex $hierarchy $common]} {
      incr common
    }
    for {set level [llength $open_scopes]} {$level > $common} {incr level -1} {
      puts $channel ")"
    }
    for {set level $common} {$level < [llength $hierarchy]} {incr level} {
      puts $channel "(INSTANCE [lindex $hierarchy $level]"
    }
    set open_scopes $hierarchy
    puts $channel "(NET"
    foreach entry [dict get $tree $instance] {
      lassign $entry name value
      set name [string map {[ \\[ ] \\]} $name]
      puts $channel [format "(%s (T0 %d) (T1 %d) (TX 0) (TC 0))" $name [expr {1 - $value}] $value]
    }
    puts $channel ")"
  }
  foreach level $open_scopes {
    puts $channel ")"
  }
  puts $channel ")"
  close $channel
  return $count
}

# Pins still without activity, by the master of their cell, for the report.
proc pin_kinds {pins} {
  set kinds [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      set kind "top port"
    } elseif {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      set kind "unconnected [get_property [get_cells -of_objects $pin] ref_name]"
    } else {
      set kind "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    }
    dict incr kinds $kind
  }
  set lines {}
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    lappend lines "missing $count $kind"
  }
  return [lrange $lines 0 19]
}

# WINDOWS
# Each window's activity replaces the last one's on every pin it names, and
# both files name the same pins. The constants' zero activity is the same
# in both.
set scope $::env(SAIF_SCOPE)
set channel [open $out/power.rpt w]
puts $channel "wires $wires"
foreach window {load idle} saif [list $::env(LOAD_SAIF) $::env(IDLE_SAIF)] {
  read_saif -scope $scope $saif
  set constants [annotate_constants [unannotated_pins] $out/${window}_constants.saif]
  if {$constants > 0} {
    read_saif -scope $scope $out/${window}_constants.saif
  }
  set kinds [pin_kinds [unannotated_pins]]
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -digits 6
  set power [sta::redirect_string_end]
  puts $channel "WINDOW $window"
  puts $channel $annotation
  puts $channel "constant pins outside the SAIF, annotated with zero activity: $constants"
  puts $channel [join $kinds \n]
  puts $channel $power
}
close $channel
