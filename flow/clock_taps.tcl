# CLOCK TREE TRAVERSAL
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Nets reached from a net through buffers alone
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

# Clock pins of the registers and macros that a net reaches through buffers
proc tree_sinks {net} {
  set pins {}
  foreach tree_net [tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_buffer $inst] && ![is_gate $inst]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    # The clock port's own net starts at time zero.
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 0.0
      }
    }
    fail "clock net [$net getName] has no driver"
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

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

proc clock_gate_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    fail "[$inst getName]/$pin is not driven"
  }
  set gate [[$net getFirstOutput] getInst]
  if {![is_gate $gate]} {
    fail "[$inst getName]/$pin is not driven by a clock gate"
  }
  return $gate
}

# insert_buffer appends a number to the names that it is given, so the
# buffer is taken from its return value.
proc buffer_on {args} {
  set inst [insert_buffer {*}$args]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

proc microns {point} {
  global dbu
  return [lmap value $point {expr {double($value) / $dbu}}]
}

# TAP CHOICE
# A gate is tried on the tree nets with a pin near it, within a radius
# that widens until a tap lands within 0.1 ns of the aim. A full estimate
# takes seconds, so only the four taps whose prediction lies nearest the
# aim are tried. The prediction adds the delay from the tap to the measured
# sinks, taken on the nearest tap, to the tap's own arrival.
proc try_taps {gate measure aim nets radius} {
  global dbu
  set pin [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  set candidates {}
  foreach net $nets {
    if {[net_distance $net $gate_x $gate_y] <= $radius * $dbu} {
      lappend candidates $net
    }
  }
  if {[llength $candidates] == 0} {
    return [list "" 1e9]
  }
  set nearest [lindex [lsort -real -index 1 [lmap net $candidates {list $net [net_distance $net $gate_x $gate_y]}]] 0 0]
  $pin connect $nearest
  estimate_parasitics -placement
  set offset [expr {[{*}$measure] - [net_arrival $nearest]}]
  $pin disconnect
  set ranked [lsort -real -index 1 [lmap net $candidates {
    list $net [expr {abs([net_arrival $net] + $offset - $aim)}]
  }]]
  set best ""
  set best_error 1e9
  foreach entry [lrange $ranked 0 3] {
    set net [lindex $entry 0]
    $pin connect $net
    estimate_parasitics -placement
    set error [expr {abs([{*}$measure] - $aim)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    $pin disconnect
  }
  return [list $best $best_error]
}

proc hang_gate {gate measure aim nets} {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  set best ""
  set best_error 1e9
  foreach radius {150 600 1e6} {
    lassign [try_taps $gate $measure $aim $nets $radius] net error
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    if {$best_error <= 0.1} {
      break
    }
  }
  $pin connect $best
  estimate_parasitics -placement
  return $best
}

proc gate_sinks_mean {gate} {
  return [mean_arrival [tree_sinks [output_net $gate]]]
}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
