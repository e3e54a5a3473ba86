source flow/common.tcl
set_thread_count 8
set level mud
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
set route_label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "timing"}]

# TIMING ROUNDS
# Setup and hold are repaired on the extraction of the stage before (the
# logic ECO's routing, then the first round's), to the margins of the top's
# second ECO round, and only the nets that changed are routed again.
foreach corner $corners {
  read_liberty -corner $corner $::env(LANE_VIEWS)/mud_lane_$corner.lib
}
read_db $::env(ECO_START)/mud.odb
set_dont_use $tech(dont_use)
apply_layer_rc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START)/spef/${level}_$corner.spef
}
report_worst_slack -max > $reports/wns_before.rpt
report_tns -max > $reports/tns_before.rpt
report_worst_slack -min > $reports/hold_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt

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

# REPAIR
# The copied read-data cones run from clk into axil_clk registers whose
# leaves come about 2 ns later at the fast corner, so hold needs delay
# cells there that leave little setup (the routed top had seven on
# u_axil_regs.ack_rdata[5] to s_axil_rdata[5], at +0.05 ns of setup). Hold
# is repaired with setup misses allowed and setup repaired after it, twice.
# The setup repair can stop with RSZ-0074, as in the top's second ECO round,
# and is then run again without buffering.
proc setup_repair {} {
  if {[catch {repair_timing -setup -setup_margin 0.05 -repair_tns 100} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "setup repair stopped with RSZ-0074, run again with -skip_buffering"
    if {[catch {repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering} message]} {
      if {![string match *RSZ-0074* $message]} {
        error $message
      }
      puts "setup repair stopped with RSZ-0074 again"
    }
  }
}

repair_design -slew_margin 15 -cap_margin 15
setup_repair
foreach round {1 2} {
  repair_timing -hold -hold_margin 0.10 -setup_margin 0.05 -allow_setup_violations
  setup_repair
}

# HOLD PINS
# What the resizer leaves under the hold margin (s_axil_rdata[5]_reg read
# -1.55 ns with +4.28 ns of setup before any repair on closure run 15) is
# mended by delay cells. A delay cell in front of the endpoint pin
# also slows the pin's other paths, so each endpoint still under the hold
# margin gets one in front of the first gate input of its worst hold path
# first, one a pass, and in front of its own pin once no branch has room:
# the long cell where that pin has 1 ns of setup, the short one where it has
# 0.45 ns.
proc first_load_pin {pin_name} {
  sta::redirect_string_begin
  report_checks -path_delay min -to [get_pins $pin_name] -fields {input_pins} -format full
  set text [sta::redirect_string_end]
  set seen_start 0
  foreach line [split $text \n] {
    if {![regexp {\s[\^v]\s+(\S+/\S+)\s+\(} $line -> name]} {
      continue
    }
    if {!$seen_start} {
      if {[regexp {/(Q|Q_N)$} $name]} {
        set seen_start 1
      }
      continue
    }
    return $name
  }
  return ""
}

set hold_margin 0.10
set delay_cells 0
set branch 1
for {set pass 0} {$pass < 20} {incr pass} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin -format end
  set text [sta::redirect_string_end]
  set endpoints {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?[-\d.]+\s+[-\d.]+\s+(-?[\d.]+)} $line -> pin_name slack] && $pin_name ni $endpoints} {
      lappend endpoints $pin_name
    }
  }
  # first the branch into each endpoint's worst hold path, then, once no
  # branch takes more, the endpoint pin itself
  set loads {}
  foreach pin_name $endpoints {
    set load [expr {$branch ? [first_load_pin $pin_name] : $pin_name}]
    if {$load ne "" && $load ni $loads} {
      lappend loads $load
    }
  }
  set inserted 0
  foreach pin_name $loads {
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$setup >= 1.0} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$setup >= 0.45} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      continue
    }
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $cell -buffer_name eco_hold
    incr inserted
  }
  puts "$route_label: hold pass $pass ([expr {$branch ? "branches" : "endpoints"}]), [llength $endpoints] endpoints under $hold_margin ns, $inserted delay cells"
  incr delay_cells $inserted
  if {$inserted == 0} {
    if {!$branch} {
      break
    }
    set branch 0
  }
}
report_worst_slack -min
detailed_placement
check_placement -verbose
report_repair_cost "ECO $route_label round" $before

source flow/eco/route.tcl
save_eco_stage $out
