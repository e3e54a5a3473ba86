proc fail {message} {
  puts stderr "floorplan_dump: $message"
  exit 1
}

proc box {shape} {
  return "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

# READ
set input $::env(FLOORPLAN_INPUT)
if {![file isfile $input]} {
  fail "missing $input"
}
if {[string match *.odb $input]} {
  read_db $input
} elseif {[string match *.def $input]} {
  foreach lef $::env(FLOORPLAN_LEFS) {
    if {![file isfile $lef]} {
      fail "missing LEF $lef"
    }
    read_lef $lef
  }
  read_def $input
} else {
  fail "$input is neither .odb nor .def"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "no block in $input"
}
set tech [[ord::get_db] getTech]
set out [open $::env(FLOORPLAN_DUMP) w]

# OUTLINE AND ROWS
puts $out "design [$block getName]"
puts $out "units [$block getDefUnits]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "row [$row getName] [box [$row getBBox]]"
}

# ROUTING LAYERS
foreach {key getter} {min_layer getMinRoutingLayer max_layer getMaxRoutingLayer} {
  set level [$block $getter]
  set layer [$tech findRoutingLayer $level]
  if {$level > 0 && $layer ne "NULL"} {
    puts $out "$key [$layer getName]"
  } else {
    puts $out "$key -"
  }
}

# BLOCKAGES
foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $out "blockage $kind [box [$blockage getBBox]]"
}

# MASTER PINS
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    puts $out "mterm $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  }
}

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set halo [$inst getHalo]
  set halo_text [expr {$halo eq "NULL" ? "-" : [box $halo]}]
  puts $out "inst [$inst getName] [$master getName] [$master getType] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]] $halo_text"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out "conn [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
  }
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set shape [$iterm getBBox]
      puts $out "ipin [$inst getName] [[$iterm getMTerm] getName] [box $shape]"
    }
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  set layer -
  set shape "0 0 0 0"
  set status UNPLACED
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      set shape [box $pin_box]
      break
    }
    break
  }
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $status $layer $shape $net_name"
}

puts $out "end"
close $out
