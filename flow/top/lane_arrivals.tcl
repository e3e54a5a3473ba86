# LANE REGISTER ARRIVALS, FLAT
# A child session of the clock balance. It times the top's netlist of the
# round with each lane read as its own netlist and extraction, as the
# flat-timing check does, at the slow corner, and gives for each lane the
# clk arrival of its registers and of its clock gate's output.
#
# The top's rounds time a lane by its view, whose clk pin carries the lane's
# clock input net as one lumped capacitance. The lane's clock driver then
# reads 0.03 ns slower than with the net's resistance, and the lane's
# registers came 0.036 to 0.043 ns earlier in flat timing than the balance
# of closure run 7c had predicted from the view and the lane alone. From the
# gate's output up, the top's wiring is the same in both sessions, so the
# balance adds this session's lane latency after the gate to the gate's
# arrival in its own.
source build/tech/setup.tcl
set corner slow_1p08V_125C
set views $::env(LANE_VIEWS)

proc fail {message} {
  puts "lane arrivals: FAIL, $message"
  exit 1
}

foreach file [list $views/mud_lane.v $views/mud_lane_$corner.spef $::env(TOP_NETLIST) $::env(TOP_SPEF)] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}
read_liberty $tech(cell_lib,$corner)
read_liberty $tech(sram_lib,$corner)
read_verilog $views/mud_lane.v
read_verilog $::env(TOP_NETLIST)
link_design mud
read_spef $::env(TOP_SPEF)
set gates [dict create {*}$::env(LANE_GATES)]
dict for {lane gate} $gates {
  if {[llength [get_cells $lane]] != 1 || [get_property [get_cells $lane] ref_name] ne "mud_lane"} {
    fail "$lane is not an instance of mud_lane"
  }
  read_spef -path $lane $views/mud_lane_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/mud.func.sdc
set_propagated_clock [all_clocks]

# Every edge-triggered register on clk, as flat timing counts them
set arrivals [dict create]
foreach lane [dict keys $gates] {
  dict set arrivals $lane {}
}
foreach reg [get_pins -hierarchical -of_objects [all_registers -edge_triggered -cells] -filter "is_clock"] {
  set cell [get_cells -of_objects $reg]
  if {[get_property $cell ref_name] eq $tech(sram)} {
    continue
  }
  set lane [lindex [split [get_full_name $reg] /] 0]
  if {![dict exists $gates $lane]} {
    continue
  }
  set clocks [get_property $reg clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  set arrival [get_property $reg arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
    fail "no clk arrival at [get_full_name $reg]"
  }
  dict lappend arrivals $lane $arrival
}
dict for {lane gate} $gates {
  set pin [get_pins -quiet $gate]
  if {[llength $pin] != 1} {
    fail "no pin $gate"
  }
  set gate_arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $gate_arrival] || abs($gate_arrival) > 1e3} {
    fail "no clk arrival at $gate"
  }
  set values [dict get $arrivals $lane]
  if {[llength $values] == 0} {
    fail "no registers on clk in $lane"
  }
  set total 0.0
  foreach arrival $values {
    set total [expr {$total + $arrival}]
  }
  puts [format "lane %s gate %.4f registers %d min %.4f mean %.4f max %.4f" $lane $gate_arrival [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
