source build/tech/setup.tcl
set_thread_count 4
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

proc fail {message} {
  puts "handoff timing: FAIL, $message"
  exit 1
}

foreach name {DATABASE SPEF SDC} {
  if {![file isfile $::env($name)]} {
    fail "$name $::env($name) not found"
  }
}

# DESIGN
# One corner a session, because with several loaded a generated clock's
# latency mixes them. The top reads the lane as that corner's view.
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
read_spef $::env(SPEF)

# CONSTRAINTS
# A warning while the SDC is read is a constraint that matches nothing.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} message]
set log [sta::redirect_string_end]
if {$status} {
  fail "$::env(SDC): $message"
}
set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $log]
if {[llength $warnings] > 0} {
  fail "$::env(SDC) matches nothing in [llength $warnings] places: [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]

# REPORTS
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set channel [open $reports/summary.rpt w]
puts $channel "level $level"
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "sdc $::env(SDC)"
puts $channel "spef $::env(SPEF)"
puts $channel [format "setup_wns %.4f" [sta::time_sta_ui [expr {min(0.0, $worst_setup)}]]]
puts $channel [format "setup_tns %.4f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "setup_worst_slack %.4f" [sta::time_sta_ui $worst_setup]]
puts $channel [format "hold_tns %.4f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $channel [format "hold_worst_slack %.4f" [sta::time_sta_ui $worst_hold]]
puts $channel [format "setup_violations %d" [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]]
puts $channel [format "hold_violations %d" [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000]]]
close $channel
# Each port's worst setup and hold slack, which the resolved SDC must
# reproduce when it is read back.
set channel [open $reports/ports.rpt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set slacks {}
  foreach delay {max min} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -sort_by_slack]
    }
    lappend slacks [expr {[llength $paths] > 0 ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $channel "$name [join $slacks { }]"
}
close $channel
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt
puts "handoff timing: $level $mode $corner, setup [format %.3f [sta::time_sta_ui $worst_setup]] ns, hold [format %.3f [sta::time_sta_ui $worst_hold]] ns"

# RESOLVED CONSTRAINTS
# The project SDC counts each port budget from the register nearest the
# mean clock arrival (-reference_pin). The integrator's copy states it as a
# plain delay from the clock edge at this corner. The timer takes the
# reference's late latency for a -max delay and its early latency for a
# -min delay, on inputs and outputs alike, so an input delay gains that
# latency and an output delay loses it. A plain delay on a generated clock
# already counts from the clock's own pin, so the latency up to that pin
# (the axil_clk gate output) is taken off first.
if {![info exists ::env(RESOLVED_SDC)]} {
  exit 0
}
set raw $::env(RESOLVED_SDC).raw
write_sdc -no_timestamp -digits 6 $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

set lines {}
set resolved 0
foreach line [split $text \n] {
  if {[regexp {^create_(generated_)?clock .*-waveform \{([^ ]+)} $line -> generated rise] && $rise != 0} {
    fail "a clock does not rise at 0: $line"
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command kind delay before pin after]} {
    if {[string match *reference_pin* $line]} {
      fail "unparsed line of write_sdc: $line"
    }
    lappend lines $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock_name]} {
    fail "no clock in: $line"
  }
  set pin_object [get_pins $pin]
  set clocks [lmap clock [get_property $pin_object clocks] {get_name $clock}]
  if {$clocks ne [list $clock_name]} {
    fail "reference pin $pin carries clocks {$clocks}, not $clock_name alone"
  }
  if {[string match "*-clock_fall*" $before]} {
    fail "a budget against the falling edge: $line"
  }
  if {[string match "* -max *" " $before $after "]} {
    set side max
  } elseif {[string match "* -min *" " $before $after "]} {
    set side min
  } else {
    fail "neither -max nor -min in: $line"
  }
  set latency [get_property $pin_object arrival_${side}_rise]
  set clock [get_clocks $clock_name]
  if {[get_property $clock is_generated]} {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      fail "generated clock $clock_name has [llength $sources] source pins"
    }
    set latency [expr {$latency - [get_property [lindex $sources 0] arrival_${side}_rise]}]
  }
  if {$kind eq "input"} {
    set delay [expr {$delay + $latency}]
  } else {
    set delay [expr {$delay - $latency}]
  }
  lappend lines [format "%s %.6f %s %s" $command $delay $before $after]
  incr resolved
}
set channel [open $::env(RESOLVED_SDC) w]
puts $channel "# $level, mode $mode, corner $corner: the project SDC as the timer read it on the final database,"
puts $channel "# with every port budget counted from the clock edge at this corner."
puts -nonewline $channel [join $lines \n]
close $channel
puts "handoff timing: $resolved port delays resolved into $::env(RESOLVED_SDC)"
