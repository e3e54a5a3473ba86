source flow/common.tcl
set_thread_count 8
set level mud
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports

# LOGIC ECO ON THE ROUTED TOP
# The changed cones of the new netlist are built from new cells by the
# commands that scripts/eco_patch.py wrote, registers that the new netlist
# lacks leave their scan chains, and the gates that no longer drive anything
# are removed. Only new cells are placed, and only nets whose pins changed
# are routed again.
foreach corner $corners {
  read_liberty -corner $corner $::env(LANE_VIEWS)/mud_lane_$corner.lib
}
read_db $::env(ECO_START)
set_dont_use $tech(dont_use)
apply_layer_rc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# PATCH COMMANDS
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "eco: the database has no instance $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "eco: $name has no pin $pin"
  }
  return $iterm
}

proc eco_new_net {} {
  return [odb::dbNet_create $::block "eco_net_[incr ::eco_nets]"]
}

# The net on a pin, or a new one where the pin is free (a new register's Q).
proc eco_pin_net {name pin} {
  set iterm [eco_iterm $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net]
    $iterm connect $net
  }
  return $net
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "eco: the database has no net $name"
  }
  return $net
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# An input port's net behind its port buffer
proc eco_input_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "eco: the database has no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm X] getNet]
  }
  return $net
}

proc output_driver {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "eco: the database has no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "eco: port $port has no driver"
}

# The net that an output port's buffer repeats
proc eco_output_source {port} {
  set driver [output_driver $port]
  if {![is_buffer [$driver getInst]]} {
    return [$driver getNet]
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc eco_drive_output {port net} {
  set driver [output_driver $port]
  if {![is_buffer [$driver getInst]]} {
    fail "eco: output $port has no port buffer to reconnect"
  }
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $net
}

proc eco_gate {master connections output} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    fail "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell "eco_cell_[incr ::eco_cells]"]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set net [eco_new_net]
  [$inst findITerm $output] connect $net
  lappend ::eco_new $inst
  return $net
}

proc eco_tie {value} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  return [eco_gate $master {} $pin]
}

proc eco_connect {name pin net} {
  set iterm [eco_iterm $name $pin]
  if {[$iterm getNet] eq $net} {
    return
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr ::eco_pins
  if {$pin eq "CLK"} {
    lappend ::eco_clock_pins $iterm
  }
}

proc eco_register {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    fail "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::eco_new $inst
  lappend ::eco_registers $inst
}

# SCAN CHAINS
# A scan flop's successor in its chain is the flop whose SCD its Q reaches,
# directly or through the fanout buffers and the delay cells of the
# shift-mode hold repair. Its SCD pin is returned.
proc scan_next {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc scan_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [scan_next $net]
}

# Chain lengths in the stitch log's words, for the scan shift check
proc report_chains {} {
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || $index < 16} {
      continue
    }
    set count 0
    set link [scan_next [$bterm getNet]]
    set clock ""
    while {$link ne "" && $count < 100000} {
      set flop [$link getInst]
      incr count
      if {$clock eq ""} {
        set clock [[[$flop findITerm CLK] getNet] getName]
      }
      set link [scan_successor $flop]
    }
    puts "scan chain scan_in\[$index\] -> scan_out\[$index\]: $count flops on $clock"
  }
}

# A new register joins the chain after a flop on its own clock net, ahead
# of that flop's successor, so that no chain gets a new end.
proc common_prefix {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}

proc eco_stitch {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    fail "eco: new register [$inst getName] has no clock"
  }
  # The flop whose name shares the longest prefix comes first.
  set candidates {}
  foreach iterm [$clock_net getITerms] {
    set sibling [$iterm getInst]
    if {$sibling eq $inst || ![string match sg13g2_sdf* [[$sibling getMaster] getName]]} {
      continue
    }
    lappend candidates [list [common_prefix [$inst getName] [$sibling getName]] $sibling]
  }
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    set sibling [lindex $candidate 1]
    set successor [scan_successor $sibling]
    if {$successor eq ""} {
      continue
    }
    set link_net [$successor getNet]
    $successor disconnect
    $successor connect [eco_pin_net [$inst getName] Q]
    [$inst findITerm SCD] connect $link_net
    [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
    puts "eco: [$inst getName] joins the scan chain after [$sibling getName]"
    return
  }
  fail "eco: no flop on the clock net of [$inst getName] has a scan successor"
}

proc eco_remove_register {name} {
  set inst [eco_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  set successor [scan_successor $inst]
  if {$successor ne ""} {
    $successor disconnect
    $successor connect $scan_in
  }
  odb::dbInst_destroy $inst
  incr ::eco_removed
}

set eco_nets 0
set eco_cells 0
set eco_pins 0
set eco_removed 0
set eco_new {}
set eco_registers {}
set eco_clock_pins {}
source $out/edits.tcl
foreach inst $eco_registers {
  eco_stitch $inst
}
report_chains

# DEAD LOGIC
# A gate whose outputs drive nothing is removed, and so on back through its
# cone. Registers, clock gates and macros stay; the patch removed those that
# the new netlist lacks.
proc is_gate {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dlygate* $master]} {
    return 1
  }
  if {![string match sg13g2_* $master] || [string match sg13g2_*df* $master]
      || [string match sg13g2_*lgcp* $master] || [string match sg13g2_dl* $master]} {
    return 0
  }
  return 1
}

set swept 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {$outputs > 0 && !$used} {
      odb::dbInst_destroy $inst
      incr swept
      set changed 1
    }
  }
}
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
set new_cells [llength $eco_new]
set summary "$new_cells cells added, $eco_pins pins reconnected, $eco_removed registers removed, $swept gates removed, $empty empty nets removed"
puts "eco: $summary"
set channel [open $reports/edits.rpt w]
puts $channel $summary
close $channel

# PLACEMENT
# Each new cell starts at the mean of the placed pins on its nets, a few
# passes over so that chains of new cells spread between their ends, and
# the legalizer moves only new cells, with every other cell locked.
proc pin_centre {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      # a placed pin counts where it lies, a macro's at its pin
      if {[$neighbour isPlaced] && [lsearch -exact $::eco_new $neighbour] < 0} {
        lassign [$other getAvgXY] found nx ny
        if {!$found} {
          lassign [dict get $placed $neighbour] nx ny
        }
      } else {
        lassign [dict get $placed $neighbour] nx ny
      }
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach pass {1 2 3 4} {
  foreach inst $eco_new {
    set centre [pin_centre $inst $placed]
    if {$centre ne ""} {
      dict set placed $inst $centre
    }
  }
}
foreach inst $eco_new {
  if {![dict exists $placed $inst]} {
    fail "eco: new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0.0
foreach inst $eco_new {
  set box [$inst getBBox]
  lassign [dict get $placed $inst] x y
  set move [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  if {$move > 20.0} {
    puts [format "eco: %s legalized %.1f um from its pins' centre" [$inst getName] $move]
  }
  set moved [expr {max($moved, $move)}]
}
puts [format "eco: new cells legalized, largest move %.1f um" $moved]

# CLOCK LEAVES
# A register whose clock pin the patch connected takes the nearest leaf net
# of the same clock, traced back through the tree's buffers and inverters
# to its gate or port, that still has room under the Liberty fanout limit
# of 8, which binds clock nets too. A net that drives a tree buffer is no
# leaf: on closure run 15 a branch net gave request_third_reg its clock
# 1.8 ns ahead of the leaves.
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] $inverted"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst getMaster] eq "NULL" || ![$inst isPlaced]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  # a leaf net drives no buffer of the tree
  set leaf 1
  foreach load [$net getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {![$load isOutputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                                    || [string match sg13g2_dlygate* $master])} {
      set leaf 0
    }
  }
  if {$leaf} {
    dict set leaves $net [clock_root $net]
  }
}
foreach iterm $eco_clock_pins {
  set inst [$iterm getInst]
  set root [clock_root [$iterm getNet]]
  if {$root eq ""} {
    fail "eco: no clock root for [$inst getName]/CLK"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {net net_root} $leaves {
    if {$net_root ne $root || ($net ne [$iterm getNet] && [load_count $net] >= 8)
        || ($net eq [$iterm getNet] && [load_count $net] > 8)} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || $load eq $iterm} {
        continue
      }
      lassign [$load getAvgXY] found lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "eco: no leaf net of $root with room for [$inst getName]"
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
  }
  puts [format "eco: %s clocked from %s, %.1f um from its nearest sink" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# REPAIR
# Slew, capacitance and fanout are repaired on placement estimates, since
# new cones can drive the SRAMs' enables across the record store. Setup and
# hold are repaired on the extraction of this stage's routing
# (flow/eco/timing.tcl).
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_repair_cost "logic ECO" $before

set route_label logic
source flow/eco/route.tcl
save_eco_stage $out
