source build/tech/setup.tcl
set corner $::env(CORNER)
set side $::env(SIDE)

proc fail {message} {
  puts "lane-ports: FAIL, $message"
  exit 1
}

# DESIGN
# The view side is the lane's Liberty under a wrapper with the lane's ports.
# The netlist side is the routed lane with its own SPEF, at the same corner.
read_liberty $tech(cell_lib,$corner)
read_liberty $tech(sram_lib,$corner)
if {$side eq "view"} {
  foreach name {LANE_LIB WRAPPER} {
    if {![file isfile $::env($name)]} {
      fail "$name $::env($name) not found"
    }
  }
  read_liberty $::env(LANE_LIB)
  read_verilog $::env(WRAPPER)
  link_design mud_lane_wrapper
} elseif {$side eq "netlist"} {
  foreach name {NETLIST SPEF} {
    if {![file isfile $::env($name)]} {
      fail "$name $::env($name) not found"
    }
  }
  read_verilog $::env(NETLIST)
  link_design mud_lane
  read_spef $::env(SPEF)
} else {
  fail "SIDE is $side, not view or netlist"
}

# CONDITIONS
# Both sides see the same clock and load with every port budget at zero, so
# that a port's slack is its arc in the view. The view's clock arcs are
# indexed by load alone, as written from ideal input edges, and carry no
# derate, so both sides get zero input slew and no derate.
create_clock -name clk -period 8.6806 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_transition 0.0 [all_inputs]
set_load 0.020 [all_outputs]
set data_inputs [get_ports * -filter "direction == input"]
set data_inputs [lsearch -all -inline -not -regexp [lmap port $data_inputs {get_full_name $port}] {^(clk|scan_en|test_mode)$}]
set_input_delay 0 -clock clk [get_ports $data_inputs]
set_output_delay 0 -clock clk [all_outputs]

# PORT SLACKS
set channel [open $::env(OUT) w]
set count 0
foreach port [concat $data_inputs [lmap port [all_outputs] {get_full_name $port}]] {
  foreach delay {max min} {
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -sort_by_slack]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -sort_by_slack]
    }
    set slack none
    if {[llength $paths] > 0} {
      set slack [get_property [lindex $paths 0] slack]
      incr count
    }
    puts $channel "$port $direction $delay $slack"
  }
}
close $channel
puts "lane-ports: $side, $count port slacks at $corner"
