# CLOCK BALANCE ON THE EXTRACTION
# The tree stage balances clk on placement estimates, and the routed top
# reads otherwise: on the extraction of closure run 2 at the slow corner,
# lane 2's registers came 0.39 ns after lane 0's and the top's flops spread
# from -0.25 to +0.51 ns about their mean, against a window of 0.25 ns.
# So clk is balanced again in each of the three ECO rounds, on the
# extraction that the round reads and before any repair, by moves whose effect
# the extracted arrivals predict. Each lane gate takes the tap on the delay
# chain after the root that brings its lane's registers nearest the mean of
# the top's flops. A leaf net whose flops come more than 0.20 ns late loses
# its delay buffer (and moves one level up if still late), or else its
# driver moves one level up the tree, at most twice, within the fanout
# limit of 8. Where no level has room the leaf is reported and left: on
# closure run 4, the three leaf buffers that were made one size stronger
# instead (sg13g2_buf_8 to sg13g2_buf_16, each driving 2 to 5 flops at the
# end of a 340 um wire) brought their flops 0.17 ns later, to +0.42 ns, which
# alone set the core skew of 0.627 ns at the slow corner. A leaf net whose
# flops come more than 0.20 ns early gets a delay buffer. Arrivals are the latest over the loaded corners, which is the
# slow corner's.
#
# A lane is placed by the middle of its registers' clock arrivals, timed
# flat, not by their mean through the view: its own registers spread over
# 0.43 ns at the slow corner, so they fit the window of 0.25 ns about the
# aim only when the middle lands within about 0.03 ns of it. Flat timing of
# closure run 7c put lanes 0 and 3 at -0.266 to +0.162 and -0.285 to
# +0.144 ns, 0.036 to 0.043 ns earlier than that round had predicted from
# the view's clk pin and the lane's latency alone (see
# flow/top/lane_arrivals.tcl). A tap on the delay chain is about 0.11 ns,
# so the lane takes the tap and the sizes of the two trim buffers after its
# gate (sg13g2_buf_1 to _16 each, every pair tried in STA on the round's
# extraction and put back) that bring the middle nearest the aim. Where the
# first two rounds still leave the middle more than 0.015 ns off, one
# repeater on the lane's clock path takes the size of sg13g2_buf_4, _8 or
# _16 that brings it nearest, where that gains more than 0.01 ns and no pin
# on the path gets a slower slew than the path's slowest before. The last
# round resizes no repeater: a repeater lies between two nets of 400 to
# 1,000 um, which the router lays again after a resize, and on closure run
# 8 the third round's resizes came 0.016 to 0.044 ns off their trial.
#
# A unit clock gate whose flops all come late moves its clock input up the
# tree instead, one or two buffer levels, and the leaves below it then stay
# as they are in that round. No move puts a load on a net that a clock
# gate drives: on closure run 7 the second round lifted two sg13g2_buf_16
# leaf drivers of the residual buffer's held-sample gate onto the gate's
# own output, whose slew rose to 0.52 ns, and the gate's 56 flops came
# +0.42 to +0.77 ns late in the final database (core skew 1.116 ns).
source flow/clock_taps.tcl
set balance_limit 0.20
# The last round delays a leaf from 0.15 ns early, with two buffers where
# one leaves it 0.15 ns early. On the trials of c75af2f and 3ef97f9, a
# leaf of the residual buffer that the third round read at -0.378 ns got
# one buffer and came 0.257 and 0.261 ns early in the final database.
if {![info exists balance_early]} {
  set balance_early $balance_limit
}
set balance_report $reports/clock_balance.rpt

# LANE ARRIVALS
# Each lane's gate, from its clk pin up through its driver and repeaters.
# The lane's registers are timed flat in a child session on the round's
# netlist and extraction (flow/top/lane_arrivals.tcl), since the view's
# lumped clk pin reads the lane's driver 0.03 ns slow. Each round that
# sources this file names its slow-corner SPEF in balance_spef.
if {![info exists balance_spef] || ![file isfile $balance_spef]} {
  fail "clock balance: no balance_spef of the round"
}
set lane_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mud_lane"} {
    continue
  }
  set lane [$inst getName]
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  while {[is_buffer $gate]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![is_gate $gate]} {
    fail "clock balance: $lane is not clocked through a clock gate"
  }
  dict set lane_gates $lane $gate
}
if {[dict size $lane_gates] == 0} {
  fail "clock balance: no lanes"
}
set balance_netlist $reports/clock_balance_netlist.v
write_verilog $balance_netlist
set gate_pins {}
dict for {lane gate} $lane_gates {
  lappend gate_pins $lane "[$gate getName]/GCLK"
}
if {[catch {exec env LANE_VIEWS=$::env(LANE_VIEWS) TOP_NETLIST=$balance_netlist TOP_SPEF=$balance_spef \
    LANE_GATES=$gate_pins sta -no_init -no_splash -threads 4 -exit flow/top/lane_arrivals.tcl 2>@1} output]} {
  fail "clock balance: lane arrival session failed: [lindex [split $output \n] end]"
}
file delete $balance_netlist
set lane_flat [dict create]
foreach line [split $output \n] {
  if {[regexp {^lane (\S+) gate ([0-9.]+) registers (\d+) min ([0-9.]+) mean ([0-9.]+) max ([0-9.]+)$} $line \
      -> lane gate_time lane_count lane_min lane_mean lane_max]} {
    dict set lane_flat $lane [list $gate_time $lane_count $lane_min $lane_mean $lane_max]
  } elseif {[string match "lane arrivals: FAIL*" $line]} {
    fail "clock balance: $line"
  }
}
if {[lsort [dict keys $lane_flat]] ne [lsort [dict keys $lane_gates]]} {
  fail "clock balance: lane arrivals for [dict keys $lane_flat], lanes [dict keys $lane_gates]"
}

proc pin_time {inst pin} {
  set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
    fail "clock balance: no arrival at [$inst getName]/$pin"
  }
  return $arrival
}

# A net that a clock gate drives takes no further load from a move.
proc gate_driven {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [is_gate [$driver getInst]]}]
}

proc clock_input {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# TOP FLOPS BY LEAF NET
# Edge-triggered registers of the top on clk alone, as flat timing counts
# them. Each entry holds the leaf net's driver and its flops' arrivals.
proc top_leaves {} {
  global tech block
  set leaves [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in [list $tech(sram) mud_lane]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      fail "clock balance: no clk arrival at [get_full_name $pin]"
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} {
      fail "clock balance: [get_full_name $pin] has no clock driver"
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    dict lappend leaves $name $arrival
  }
  return $leaves
}

set leaves [top_leaves]
set total 0.0
set count 0
dict for {name arrivals} $leaves {
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  fail "clock balance: no flops of the top on clk"
}
set aim [expr {$total / $count}]
set report [open $balance_report w]
puts $report [format "aim %.3f ns, mean of %d flops of the top on clk, limit +-%.2f ns" $aim $count $balance_limit]
dict for {lane values} $lane_flat {
  lassign $values gate_time lane_count lane_min lane_mean lane_max
  puts $report [format "%s flat: gate %.3f ns, %d registers %+.3f to %+.3f ns after it, mean %+.3f ns" \
    $lane $gate_time $lane_count [expr {$lane_min - $gate_time}] [expr {$lane_max - $gate_time}] [expr {$lane_mean - $gate_time}]]
}

# LANE TAPS
# The chain runs from the root buffer through the clk_delay buffers.
set port_net [[$block findBTerm clk] getNet]
set ladder {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
    lappend ladder [output_net [$iterm getInst]]
  }
}
if {[llength $ladder] != 1} {
  fail "clock balance: the clk port drives [llength $ladder] buffers, expected the root alone"
}
for {set index 0} {$index < [llength $ladder]} {incr index} {
  foreach iterm [[lindex $ladder $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && [string match clk_delay* [$inst getName]]} {
      lappend ladder [output_net $inst]
    }
  }
}
puts $report "delay chain: [llength $ladder] nets"
# The slowest slew over a list of pins
proc path_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "clock balance: no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
# GATE TRIMS
# The two trim buffers between each lane gate and its fixed driver, which
# the clock tree stage puts beside the gate (flow/top/cts.tcl). On closure
# run 8's second-round database, one sg13g2_buf_1 to _16 at the gate took
# 0.097 to 0.126 ns at the slow corner, so a pair spans about 0.06 ns and a
# tap and a pair reach within about 0.03 ns of any point of the chain.
set trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    return "NULL"
  }
  return [lindex $loads 0]
}
proc gate_trims {gate} {
  set first [single_load [output_net $gate]]
  if {$first eq "NULL" || ![string match clk_lane_trim* [$first getName]]} {
    fail "clock balance: [$gate getName] does not drive a trim buffer alone"
  }
  set second [single_load [output_net $first]]
  if {$second eq "NULL" || ![string match clk_lane_trim* [$second getName]]} {
    fail "clock balance: [$first getName] does not drive a second trim buffer alone"
  }
  return [list $first $second]
}
if {![info exists balance_long_trims]} {
  fail "clock balance: balance_long_trims not set by the round"
}

set lane_moves {}
set lane_trims {}
set gate_sizes {}
foreach lane [lsort [dict keys $lane_gates]] {
  set gate [dict get $lane_gates $lane]
  set pin [$gate findITerm CLK]
  set current [$pin getNet]
  if {$current ni $ladder} {
    fail "clock balance: [$gate getName] is not on the delay chain"
  }
  # The middle of the lane's registers, from the gate's output on as timed
  # flat; the gate's own arrival here and there must agree.
  lassign [dict get $lane_flat $lane] flat_gate lane_count lane_min lane_mean lane_max
  set gate_time [pin_time $gate GCLK]
  if {abs($gate_time - $flat_gate) > 0.02} {
    fail [format "clock balance: %s gate at %.3f ns here and %.3f ns flat" $lane $gate_time $flat_gate]
  }
  set registers [expr {$gate_time + ($lane_min + $lane_max) / 2.0 - $flat_gate}]
  # Every pair of trim sizes, tried for the change at the lane's clk pin
  lassign [gate_trims $gate] first second
  set first_size [[$first getMaster] getName]
  set second_size [[$second getMaster] getName]
  set clk_pin [get_pins $lane/clk]
  set at_clk [get_property $clk_pin arrival_max_rise]
  set pairs {}
  foreach size_a $trim_sizes {
    foreach size_b $trim_sizes {
      replace_cell [$first getName] $size_a
      replace_cell [$second getName] $size_b
      lappend pairs [list $size_a $size_b [expr {[get_property $clk_pin arrival_max_rise] - $at_clk}]]
    }
  }
  replace_cell [$first getName] $first_size
  replace_cell [$second getName] $second_size
  if {abs([get_property $clk_pin arrival_max_rise] - $at_clk) > 1e-4} {
    fail "clock balance: $lane clk arrival not restored after the trim trials"
  }
  # The tap and pair nearest the aim; a change must gain 0.005 ns
  set best [list $current $first_size $second_size 0.0]
  set best_error [expr {abs($registers - $aim)}]
  foreach net $ladder {
    foreach pair $pairs {
      lassign $pair size_a size_b change
      set predicted [expr {$registers + [net_arrival $net] - [net_arrival $current] + $change}]
      if {abs($predicted - $aim) < $best_error - 0.005} {
        set best [list $net $size_a $size_b $change]
        set best_error [expr {abs($predicted - $aim)}]
      }
    }
  }
  lassign $best net size_a size_b change
  set predicted [expr {$registers + [net_arrival $net] - [net_arrival $current] + $change}]
  puts $report [format "%s clk pin %.3f ns, middle of registers %+.3f ns, gate from %s to %s, trims %s %s to %s %s, predicted %+.3f ns" \
    $lane $at_clk [expr {$registers - $aim}] [$current getName] [$net getName] \
    $first_size $second_size $size_a $size_b [expr {$predicted - $aim}]]
  if {$net ne $current} {
    lappend lane_moves [list $pin $net]
  }
  lappend gate_sizes [list $first $size_a] [list $second $size_b]
  if {!$balance_long_trims} {
    puts $report [format "%s no repeater trim in this round, predicted %+.3f ns" $lane [expr {$predicted - $aim}]]
    continue
  }
  if {abs($predicted - $aim) <= 0.015} {
    puts $report [format "%s no repeater trim, predicted %+.3f ns" $lane [expr {$predicted - $aim}]]
    continue
  }
  # REPEATER TRIM
  # The repeaters from the gate to the lane's driver, each tried at the
  # other sizes for the change of arrival at the lane's clk pin. The driver
  # itself is not tried, since its delay is where the view and flat timing
  # differ.
  set path {}
  set inst [[[[$block findInst $lane] findITerm clk] getNet] getFirstOutput]
  set inst [$inst getInst]
  while {[is_buffer $inst]} {
    lappend path $inst
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  set path_pins [list [get_pins $lane/clk]]
  foreach buffer $path {
    lappend path_pins [get_pins "[$buffer getName]/A"]
  }
  set path [lmap buffer [lrange $path 1 end] {
    expr {[string match clk_lane_trim* [$buffer getName]] ? [continue] : $buffer}
  }]
  set before [get_property [get_pins $lane/clk] arrival_max_rise]
  set slew_before [path_slew $path_pins]
  set residual [expr {$predicted - $aim}]
  set trim ""
  set trim_error [expr {abs($residual) - 0.01}]
  foreach buffer $path {
    set master [[$buffer getMaster] getName]
    foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      if {$size eq $master} {
        continue
      }
      replace_cell [$buffer getName] $size
      set change [expr {[get_property [get_pins $lane/clk] arrival_max_rise] - $before}]
      set slew [path_slew $path_pins]
      replace_cell [$buffer getName] $master
      if {$slew <= $slew_before && abs($residual + $change) < $trim_error} {
        set trim [list $buffer $size $change]
        set trim_error [expr {abs($residual + $change)}]
      }
    }
  }
  if {abs([get_property [get_pins $lane/clk] arrival_max_rise] - $before) > 1e-4} {
    fail "clock balance: $lane clk arrival not restored after the trim trials"
  }
  if {$trim ne ""} {
    lassign $trim buffer size change
    lappend lane_trims [list $buffer $size]
    puts $report [format "%s trim %s from %s to %s, %+.3f ns, predicted %+.3f ns" $lane [$buffer getName] \
      [[$buffer getMaster] getName] $size $change [expr {$residual + $change}]]
  } else {
    puts $report [format "%s no repeater trim, predicted %+.3f ns" $lane $residual]
  }
}

# Loads that the lifts add to each net, against the Liberty fanout limit
set added [dict create]
proc net_loads {net} {
  global added
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  if {[dict exists $added [$net getName]]} {
    incr count [dict get $added [$net getName]]
  }
  return $count
}

# UNIT GATES
# A clock gate of the top (not a lane's gate on the delay chain) whose flops
# on clk all come after the aim, the latest beyond the limit, moves its CLK
# pin up to two buffer levels up the tree, while its earliest flop stays
# within the limit and the new net keeps the fanout limit of 8. The gain of
# a level is the arrival step across that buffer.
set gate_moves {}
set gated_leaves [dict create]
foreach gate [$block getInsts] {
  if {![is_gate $gate] || [[$gate findITerm CLK] getNet] in $ladder} {
    continue
  }
  set out [output_net $gate]
  if {$out eq "NULL"} {
    continue
  }
  set under {}
  foreach net [tree_nets $out] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set name [string map {\\[ [ \\] ]} [[$driver getInst] getName]]
      if {[dict exists $leaves $name]} {
        lappend under $name
      }
    }
  }
  if {[llength $under] == 0} {
    continue
  }
  set arrivals {}
  foreach name $under {
    lappend arrivals {*}[dict get $leaves $name]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  if {$earliest <= $aim || $latest <= $aim + $balance_limit} {
    continue
  }
  set input [$gate findITerm CLK]
  set target [$input getNet]
  set gain 0.0
  for {set level_up 0} {$level_up < 2 && $latest - $gain > $aim + $balance_limit} {incr level_up} {
    set parent [$target getFirstOutput]
    if {$parent eq "NULL" || ![is_buffer [$parent getInst]]} {
      break
    }
    set step [expr {[pin_time [$parent getInst] X] - [pin_time [$parent getInst] A]}]
    set next [[[$parent getInst] findITerm A] getNet]
    if {$earliest - $gain - $step < $aim - $balance_limit || [net_loads $next] >= 8 || [gate_driven $next]} {
      break
    }
    set gain [expr {$gain + $step}]
    set target $next
  }
  if {$target eq [$input getNet]} {
    puts $report [format "gate %s late %+.3f to %+.3f ns over %d leaves, no level up with room, no move" \
      [$gate getName] [expr {$earliest - $aim}] [expr {$latest - $aim}] [llength $under]]
    continue
  }
  dict incr added [$target getName]
  lappend gate_moves [list $gate $target $gain $earliest $latest [llength $under]]
  foreach name $under {
    dict set gated_leaves $name 1
  }
}

# TREE BUFFERS
# A buffer of the tree above the leaves whose flops all come after the aim,
# the latest beyond the limit, moves its input up the tree in the same way,
# where every sink below it is a top flop on clk. Leaves lift one at a time
# within the fanout limit of their parent's parent, and on closure run 10
# the third round lifted five late leaves below clknet_4_9_1_clk and left
# two (+0.249 and +0.237 ns) for want of room there, which came +0.307 ns
# late in the final database. The buffers with the most leaves below are
# taken first, and the leaves below a moved buffer stay as they are in
# that round.
proc only_flops_below {net} {
  global tech
  foreach tree_net [tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        continue
      }
      if {[is_gate $inst] || $master eq $tech(sram) || $master eq "mud_lane"} {
        return 0
      }
    }
  }
  return 1
}
set tree_candidates {}
foreach buffer [$block getInsts] {
  if {![is_buffer $buffer] || ![string match clkbuf_* [$buffer getName]]} {
    continue
  }
  set name [string map {\\[ [ \\] ]} [$buffer getName]]
  set out [output_net $buffer]
  if {[dict exists $leaves $name] || $out eq "NULL"} {
    continue
  }
  set under {}
  foreach net [tree_nets $out] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set leaf [string map {\\[ [ \\] ]} [[$driver getInst] getName]]
      if {[dict exists $leaves $leaf]} {
        lappend under $leaf
      }
    }
  }
  if {[llength $under] < 2 || ![only_flops_below $out]} {
    continue
  }
  lappend tree_candidates [list [llength $under] $buffer $under]
}
set tree_moves {}
foreach candidate [lsort -integer -decreasing -index 0 $tree_candidates] {
  lassign $candidate count buffer under
  if {[llength [lmap name $under {expr {[dict exists $gated_leaves $name] ? $name : [continue]}}]] > 0} {
    continue
  }
  set arrivals {}
  foreach name $under {
    lappend arrivals {*}[dict get $leaves $name]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  if {$earliest <= $aim || $latest <= $aim + $balance_limit} {
    continue
  }
  set input [$buffer findITerm A]
  set target [$input getNet]
  set gain 0.0
  for {set level_up 0} {$level_up < 2 && $latest - $gain > $aim + $balance_limit} {incr level_up} {
    set parent [$target getFirstOutput]
    if {$parent eq "NULL" || ![is_buffer [$parent getInst]]} {
      break
    }
    set step [expr {[pin_time [$parent getInst] X] - [pin_time [$parent getInst] A]}]
    set next [[[$parent getInst] findITerm A] getNet]
    if {$earliest - $gain - $step < $aim - $balance_limit || [net_loads $next] >= 8 || [gate_driven $next]
        || $next in $ladder} {
      break
    }
    set gain [expr {$gain + $step}]
    set target $next
  }
  if {$target eq [$input getNet]} {
    puts $report [format "tree buffer %s late %+.3f to %+.3f ns over %d leaves, no level up with room, no move" \
      [$buffer getName] [expr {$earliest - $aim}] [expr {$latest - $aim}] $count]
    continue
  }
  dict incr added [$target getName]
  lappend tree_moves [list $buffer $target $gain $earliest $latest $count]
  foreach name $under {
    dict set gated_leaves $name 1
  }
}

# LEAVES
# Every move, the lanes' too, is decided on the arrivals before any of them.
set removed 0
set lifted 0
set delayed 0
set moves {}
dict for {name arrivals} $leaves {
  if {[dict exists $gated_leaves $name]} {
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  # STA gives bus brackets bare, the database keeps them escaped.
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    set driver [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$driver eq "NULL"} {
    fail "clock balance: leaf driver $name not in the database"
  }
  if {$latest > $aim + $balance_limit} {
    if {[is_buffer $driver] && ([string match *_leaf_delay* $name] || [string match clk_balance_delay* $name])} {
      # The flops go to the buffer's input net, or one level further up
      set gain [expr {[pin_time $driver X] - [pin_time $driver A]}]
      set target [[$driver findITerm A] getNet]
      set parent [$target getFirstOutput]
      set flops [llength $arrivals]
      if {$latest - $gain > $aim + $balance_limit && $parent ne "NULL" && [is_buffer [$parent getInst]]} {
        set step [expr {[pin_time [$parent getInst] X] - [pin_time [$parent getInst] A]}]
        set next [[[$parent getInst] findITerm A] getNet]
        if {$earliest - $gain - $step >= $aim - $balance_limit && [net_loads $next] + $flops <= 8 && ![gate_driven $next]} {
          set gain [expr {$gain + $step}]
          set target $next
          dict incr added [$target getName] $flops
        }
      }
      lappend moves [list remove $driver $gain $earliest $latest $target]
      continue
    }
    # Up to two levels, while the flops stay on time
    set input [clock_input $driver]
    set target [$input getNet]
    set gain 0.0
    for {set level_up 0} {$level_up < 2 && $latest - $gain > $aim + $balance_limit} {incr level_up} {
      set parent [$target getFirstOutput]
      if {$parent eq "NULL" || ![is_buffer [$parent getInst]]} {
        break
      }
      set step [expr {[pin_time [$parent getInst] X] - [pin_time [$parent getInst] A]}]
      set next [[[$parent getInst] findITerm A] getNet]
      if {$earliest - $gain - $step < $aim - $balance_limit || [net_loads $next] >= 8 || [gate_driven $next]} {
        break
      }
      set gain [expr {$gain + $step}]
      set target $next
    }
    if {$target ne [$input getNet]} {
      dict incr added [$target getName]
      lappend moves [list lift $driver $gain $earliest $latest $target]
    } else {
      puts $report [format "%s late %+.3f ns, no level up with room that keeps its flops on time, no move" $name [expr {$latest - $aim}]]
    }
  } elseif {$earliest < $aim - $balance_early && $latest + 0.15 < $aim + $balance_limit} {
    # In the last round a leaf still 0.15 ns early after one buffer gets two
    set count 1
    if {$balance_early < $balance_limit && $earliest + 0.15 < $aim - $balance_early && $latest + 0.30 < $aim + $balance_limit} {
      set count 2
    }
    lappend moves [list delay $driver 0.15 $earliest $latest $count]
  }
}
foreach move $lane_moves {
  lassign $move pin net
  $pin disconnect
  $pin connect $net
}
foreach trim [concat $gate_sizes $lane_trims] {
  lassign $trim buffer size
  if {[[$buffer getMaster] getName] ne $size} {
    replace_cell [$buffer getName] $size
  }
}
foreach move $gate_moves {
  lassign $move gate target gain earliest latest count
  set pin [$gate findITerm CLK]
  set from [[$pin getNet] getName]
  $pin disconnect
  $pin connect $target
  puts $report [format "gate %s moved from %s to %s, flops of %d leaves %+.3f to %+.3f ns, predicted %+.3f to %+.3f ns" \
    [$gate getName] $from [$target getName] $count [expr {$earliest - $aim}] [expr {$latest - $aim}] \
    [expr {$earliest - $gain - $aim}] [expr {$latest - $gain - $aim}]]
}
foreach move $tree_moves {
  lassign $move buffer target gain earliest latest count
  set pin [$buffer findITerm A]
  set from [[$pin getNet] getName]
  $pin disconnect
  $pin connect $target
  puts $report [format "tree buffer %s moved from %s to %s, flops of %d leaves %+.3f to %+.3f ns, predicted %+.3f to %+.3f ns" \
    [$buffer getName] $from [$target getName] $count [expr {$earliest - $aim}] [expr {$latest - $aim}] \
    [expr {$earliest - $gain - $aim}] [expr {$latest - $gain - $aim}]]
}
foreach move $moves {
  lassign $move kind driver gain earliest latest target
  set name [$driver getName]
  if {$kind eq "remove"} {
    set upstream $target
    set downstream [output_net $driver]
    set loads {}
    foreach iterm [$downstream getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $upstream
    }
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $downstream
    incr removed
    puts $report [format "%s removed, flops on %s, %+.3f to %+.3f ns, predicted %+.3f to %+.3f ns" $name [$upstream getName] \
      [expr {$earliest - $aim}] [expr {$latest - $aim}] [expr {$earliest - $gain - $aim}] [expr {$latest - $gain - $aim}]]
  } elseif {$kind eq "lift"} {
    set input [clock_input $driver]
    $input disconnect
    $input connect $target
    incr lifted
    puts $report [format "%s moved to %s, flops %+.3f to %+.3f ns, predicted %+.3f to %+.3f ns" $name [$target getName] \
      [expr {$earliest - $aim}] [expr {$latest - $aim}] [expr {$earliest - $gain - $aim}] [expr {$latest - $gain - $aim}]]
  } else {
    set net [output_net $driver]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    for {set step 0} {$step < $target} {incr step} {
      set delay [buffer_on -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -buffer_name clk_balance_delay -net_name clk_balance_net -location [microns [$driver getLocation]]]
      set net [output_net $delay]
    }
    incr delayed
    puts $report [format "%s delayed by %d buffers, flops %+.3f to %+.3f ns" $name $target [expr {$earliest - $aim}] [expr {$latest - $aim}]]
  }
}
puts $report "lane repeaters resized [llength $lane_trims], unit gates moved up [llength $gate_moves], tree buffers moved up [llength $tree_moves], leaf delay buffers removed $removed, leaf drivers moved up $lifted, leaves delayed $delayed"
close $report
puts "clock balance: [llength $moves] leaf moves, report in $balance_report"
