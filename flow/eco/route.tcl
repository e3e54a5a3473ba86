# ROUTING OF THE CHANGED NETS
# Sourced by the ECO stages after their edits, with signatures holding each
# net's pins from before them. A net whose pins changed loses its wires and
# is routed again; the rest keep theirs.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "$route_label: nets routed again: $touched"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
filler_placement $tech(fill_cells)
check_placement -verbose
global_connect

# ANTENNAS
# Two rounds of the repair, then a strong buffer in front of each gate pin
# still over the ratio, round by round. On closure run 15's top the repair
# and two diodes a pin left three nets over, all reused nets that now reach
# new gates across the hub, so buffers come at once after the repair.
proc add_pin_fixes {report kind} {
  global block tech route_label
  set master [[ord::get_db] findMaster [lindex $tech(antenna_cell) 0]]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set current ""
  set flagged [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set current [list [string map {\\ {}} $inst_name] $pin_name]
    } elseif {[string match "*(VIOLATED)*" $line] && $current ne ""} {
      dict set flagged $current 1
    }
  }
  if {[dict size $flagged] == 0} {
    fail "no violated pin read from $report"
  }
  dict for {key unused} $flagged {
    lassign $key inst_name pin_name
    # The report prints bus brackets bare, the database keeps them escaped.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      fail "antenna report names $inst_name, which the database lacks"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set box [$inst getBBox]
    if {$kind eq "diodes"} {
      foreach offset {0 1} {
        set diode [odb::dbInst_create $block $master "${route_label}_diode_[incr ::pin_diodes]"]
        $diode setLocation [expr {[$box xMax] + $offset * [$master getWidth]}] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    } else {
      set index [incr ::pin_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "${route_label}_antenna_buffer_$index"]
      $buffer setLocation [$box xMax] [$box yMin]
      $buffer setPlacementStatus PLACED
      set short [odb::dbNet_create $block "${route_label}_antenna_net_$index"]
      [$buffer findITerm A] connect $net
      $iterm disconnect
      $iterm connect $short
      [$buffer findITerm X] connect $short
    }
  }
  global_connect
  puts "$route_label: $kind at [dict size $flagged] gate pins over the ratio"
}
set ::pin_buffers 0
set ::pin_diodes 0

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
set route_args [list -output_drc $reports/drc.rpt -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $reports/antenna_round.rpt] > 0 && $rounds < 7} {
  remove_fillers
  if {$rounds < 2} {
    repair_antennas [lindex $tech(antenna_cell) 0] -iterations 1 -ratio_margin 30
    detailed_placement
  } else {
    set signatures [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set signatures [$net getName] [net_signature $net]
      }
    }
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    global_route -start_incremental
    add_pin_fixes $reports/antenna_round.rpt buffer
    detailed_placement
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$net getName]
      if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_antenna.rpt
    set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
  }
  filler_placement $tech(fill_cells)
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
puts [format "%s: route and %d antenna rounds took %.1f min" $route_label $rounds [expr {([clock seconds] - $start) / 60.0}]]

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
puts $channel "nets routed again $touched"
puts $channel "antenna rounds $rounds"
puts $channel "diodes beside pins $::pin_diodes"
puts $channel "antenna buffers $::pin_buffers"
puts $channel "router markers $drc_count"
puts $channel "antenna nets $antenna_nets"
puts $channel "unrouted nets [llength $unrouted]"
close $channel
tee -quiet -file $reports/area.rpt {report_design_area}
# Antenna nets left by the logic stage go to the timing round, which routes
# again and repairs them in its own rounds; the timing round must end
# clean.
if {$antenna_nets > 0 && $route_label eq "logic"} {
  puts "WARNING: $route_label leaves $antenna_nets antenna nets to the timing round, see $reports/antenna.rpt"
  set antenna_nets 0
}
if {$drc_count > 0 || [llength $unrouted] > 0 || $antenna_nets > 0} {
  write_db $out/mud.rejected.odb
  fail "$route_label: routing not clean: $drc_count router markers, $antenna_nets antenna nets, [llength $unrouted] unrouted nets"
}

proc save_eco_stage {out} {
  write_db $out/mud.odb
}
