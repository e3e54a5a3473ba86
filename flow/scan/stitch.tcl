# The stage sets scan_chains ({scan_in scan_out clock_port} a chain) and
# scan_enable before sourcing this file.

# CLOCK ROOTS
# A flop's clock is traced back through buffers, inverters and clock gates
# to the port that drives it.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Bus bits are stored with escaped brackets (scan_in\[0\]).
proc scan_find_port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  fail "scan port $name not found"
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
array unset scan_flops
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend scan_flops($root) $inst
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] scan flops with no clock port, first [lrange $unclocked 0 4]"
}

# ORDER BY LOCATION
# A serpentine over bands ten rows high keeps each link short. The flops of
# one clock are then cut into equal runs, one for each chain.
set band [expr {round(10 * $tech(row_height) * $dbu)}]
proc scan_serpentine {a b} {
  global band
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set a_band [expr {$ay / $band}]
  set b_band [expr {$by / $band}]
  if {$a_band != $b_band} {
    return [expr {$a_band < $b_band ? -1 : 1}]
  }
  if {$a_band % 2} {
    return [expr {$ax > $bx ? -1 : ($ax < $bx ? 1 : 0)}]
  }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

array unset chains_of_clock
foreach chain $scan_chains {
  lappend chains_of_clock([lindex $chain 2]) $chain
}

set enable_net [[scan_find_port $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  fail "scan enable port $scan_enable has no net"
}

# STITCH
foreach clock [array names chains_of_clock] {
  if {![info exists scan_flops($clock)]} {
    fail "no scan flops on clock $clock"
  }
  set ordered [lsort -command scan_serpentine $scan_flops($clock)]
  set chains $chains_of_clock($clock)
  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] in_port out_port
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # No chain may end on a synchronizer's first stage, since the crossing
    # check would then see scan data captured straight from another domain.
    if {[string match *first_stage* [[lindex $members end] getName]]} {
      set others [lsearch -all -not -glob [lmap inst $members {$inst getName}] *first_stage*]
      if {$others eq {}} {
        fail "chain $out_port holds only synchronizer first stages"
      }
      set position [lindex $others end]
      set moved [lindex $members $position]
      set members [lreplace $members $position $position]
      lappend members $moved
    }

    set in_bterm [scan_find_port $in_port]
    set out_bterm [scan_find_port $out_port]
    set previous [$in_bterm getNet]
    foreach inst $members {
      scan_connect $inst SCE $enable_net
      scan_connect $inst SCD $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous
      }
    }

    # The RTL ties the scan output low. Its tie cell is removed and the
    # port moves to the last flop's output.
    set old_net [$out_bterm getNet]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
    $out_bterm disconnect
    $out_bterm connect $previous
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    puts "scan chain $in_port -> $out_port: [llength $members] flops on $clock"
  }
}

# Tie cells left with no load after the stitch are removed.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
    }
  }
}
