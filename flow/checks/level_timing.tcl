source build/tech/setup.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set corner $::env(CORNER)
set report $::env(REPORT)
set worst $::env(WORST)

proc fail {message} {
  puts "margin-table: FAIL, $message"
  exit 1
}

foreach name {DATABASE SDC RC_FILE} {
  if {![file isfile $::env($name)]} {
    fail "$level $stage $name $::env($name) not found"
  }
}
if {$stage eq "routed" && ![file isfile $::env(SPEF)]} {
  fail "$level $stage SPEF $::env(SPEF) not found"
}

# DESIGN
define_corners $corner
read_liberty -corner $corner $tech(cell_lib,$corner)
read_liberty -corner $corner $tech(sram_lib,$corner)
if {$level eq "mud"} {
  set view $::env(LANE_VIEWS)/mud_lane_$corner.lib
  if {![file isfile $view]} {
    fail "lane view $view not found"
  }
  read_liberty -corner $corner $view
}
read_db $::env(DATABASE)
set applied 0
set channel [open $::env(RC_FILE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(layer|wire)_rc -corner (\S+) } $line -> kind line_corner] && $line_corner eq $corner} {
    eval $line
    incr applied
  }
}
close $channel
if {$applied != 14} {
  fail "$applied layer RC lines for $corner in $::env(RC_FILE), expected 14"
}

# PARASITICS
# Each stage is timed on the estimate that it reports with. The parasitics
# come ahead of the SDC, so that its port budgets take the clock arrivals
# of the same estimate.
switch $stage {
  place -
  cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  routed {
    read_spef -corner $corner $::env(SPEF)
  }
  default {
    fail "unknown stage $stage"
  }
}

# CONSTRAINTS
# Clocks are ideal at placement and propagated from the tree on.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} message]
set log [sta::redirect_string_end]
if {$status} {
  fail "$::env(SDC): $message"
}
foreach line [split $log \n] {
  if {[regexp {Warning|WARNING|Error|ERROR} $line]} {
    fail "$::env(SDC): $line"
  }
}
# Placement is timed with the planned clock gate latency at both levels,
# and the top's with the lanes' planned clock latency too, as the stages
# report.
if {$stage eq "place"} {
  if {$level eq "mud"} {
    source flow/top/lane_latency.tcl
    if {[catch {set_planned_lane_latency $::env(LANE_VIEWS)} message]} {
      fail "planned lane latency: $message"
    }
  }
  source flow/gate_latency.tcl
  if {[catch {set_planned_gate_latency $corner} message]} {
    fail "planned gate latency: $message"
  }
}

# ENDPOINTS
# Every constrained endpoint's worst slack, and the cells on the worst
# paths, with their masters, for the endpoints that the table follows.
set channel [open $report w]
puts $channel "level $level"
puts $channel "stage $stage"
puts $channel "corner $corner"
puts $channel "worst $worst"
foreach {check delay} {setup max hold min} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end slack] $path_end]
  }
  if {[llength $ends] == 0} {
    fail "$level $stage $corner has no $check endpoints"
  }
  set ends [lsort -real -index 0 $ends]
  set index 0
  foreach entry $ends {
    lassign $entry slack path_end
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {$index < $worst} {
      set cells {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[lindex $cells end 0] ne $name} {
          lappend cells [list $name [get_property $cell ref_name]]
        }
      }
      puts $channel [format "path %s %s %.4f %s" $check $endpoint $slack [join [lmap cell $cells {join $cell :}]]]
    } else {
      puts $channel [format "slack %s %s %.4f" $check $endpoint $slack]
    }
    incr index
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "cell [$inst getName] [[$inst getMaster] getName]"
}
close $channel
