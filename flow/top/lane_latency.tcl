source build/tech/setup.tcl
set corner slow_1p08V_125C
set views $::env(LANE_VIEWS)

read_liberty $tech(cell_lib,$corner)
read_liberty $tech(sram_lib,$corner)
read_verilog $views/mud_lane.v
link_design mud_lane
read_spef $views/mud_lane_$corner.spef
read_sdc $views/mud_lane.view.sdc
set_input_transition $::env(CLOCK_SLEW) [get_ports clk]
set_propagated_clock [all_clocks]

# REGISTER CLOCK LATENCY
set arrivals {}
foreach pin [get_pins -hierarchical -of_objects [all_registers -edge_triggered -cells] -filter "is_clock"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $tech(sram)} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
    puts "lane latency: FAIL, no clk arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals $arrival
}
if {[llength $arrivals] == 0} {
  puts "lane latency: FAIL, no registers"
  exit 1
}
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
puts [format "lane registers %d min %.4f mean %.4f max %.4f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
