# PLANNED GATE LATENCY AT PLACEMENT
# The tree stage hangs each clock gate at the tap where its own flops meet
# its clock's aim: at the top each clock gate of the top's units and each
# stream FIFO entry gate (flow/top/cts.tcl), in the lane each engine's gate
# (flow/lane/cts.tcl). Once the tree is built a gate's clock pin comes
# ahead of the aim by the delay of the gate and the tree below it. With
# ideal clocks placement clocks the gate at the ideal edge, so its enable
# reads that much better than after the tree. Here each such gate's clock
# pin gets minus that delay as ideal latency, and the register clock pins
# that it drives get zero, so that they stay at the ideal edge.
#
# The delay below a gate of n register clock pins is planned as
# a + b * log8(n) per corner, fitted on closure run 11's top tree stage
# (timed with placement parasitics, as the margin table times that stage):
# at the slow corner 0.59 ns for the stream FIFO's gates of 22 flops, 0.72 to
# 1.21 ns for the gates of 56 to 64 flops and 1.24 ns for the adder tree's
# gate of 356; at the fast corner 0.25, 0.31 to 0.51 and 0.52 ns. The
# lane's engine gates of 2,625 flops each, on closure run 12's lane tree
# stage, came 1.872 and 1.593 ns ahead of their flops at the slow corner
# and 0.806 and 0.683 ns at the fast one, where the fit plans 1.707 and
# 0.710 ns, so both levels take the same fit.
# Lane gates (whose sink is a lane's clk pin, planned by
# flow/top/lane_latency.tcl), SRAM gates (whose sink is a bank) and the gate
# that is the source of a generated clock (axil_clk) are left at the ideal
# edge.
set planned_gate_delay [dict create \
  slow_1p08V_125C {-0.13 0.485} \
  fast_1p32V_m40C {-0.047 0.20}]

proc set_planned_gate_latency {corner} {
  global planned_gate_delay
  if {![dict exists $planned_gate_delay $corner]} {
    error "no planned gate delay for corner $corner"
  }
  lassign [dict get $planned_gate_delay $corner] offset per_level
  set block [ord::get_db_block]
  set generated_sources {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach pin [get_property $clock sources] {
        lappend generated_sources [get_full_name $pin]
      }
    }
  }
  set planned 0
  set skipped 0
  set lines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set name [$inst getName]
    set out [$inst findITerm GCLK]
    set net [$out getNet]
    if {$net eq "NULL" || "$name/GCLK" in $generated_sources} {
      incr skipped
      continue
    }
    set sinks {}
    set block_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_sink 1
      }
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {$block_sink || [llength $sinks] == 0} {
      incr skipped
      continue
    }
    set n [llength $sinks]
    set delay [expr {max(0.0, $offset + $per_level * log($n) / log(8))}]
    set_clock_latency [expr {-$delay}] [get_pins $name/CLK]
    # One pin at a time: given the gate's 357 sink pins in one command, the
    # timer left some of them at the gate's latency.
    foreach sink $sinks {
      set_clock_latency 0 [get_pins $sink]
    }
    lappend lines [format "  %s: %d flops, %.3f ns" $name $n $delay]
    incr planned
  }
  if {$planned == 0} {
    error "no clock gate found for a planned latency"
  }
  puts "planned gate latency at $corner on $planned gates ($skipped lane, bank or generated-clock gates left at the ideal edge):"
  puts [join $lines \n]
  return $planned
}
