source build/tech/setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

proc fail {message} {
  puts "rc-fit: FAIL, $message"
  exit 1
}

foreach name {DATABASE RC_FILE} {
  if {![file isfile $::env($name)]} {
    fail "$name $::env($name) not found"
  }
}
if {$corner ni $tech(corners)} {
  fail "unknown corner $corner"
}

# DESIGN
# One corner is loaded, so that the estimate takes only that corner's
# layer values. No SDC is read, and the clock nets are estimated like any
# other net.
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

# LAYER RC OF THE CORNER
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

# ESTIMATE
estimate_parasitics -global_routing -spef_file $out/estimate.spef

# ESTIMATED WIRE BY LAYER
# The global route is estimated once more for each layer, with 1 fF/um on
# that layer and next to nothing on the others, so that each net's wire
# capacitance reads as its estimated length on the layer in um.
set scene [sta::find_scene $corner]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set nets [get_nets *]
foreach layer $layers {
  foreach other $layers {
    set capacitance [expr {$other eq $layer ? 1e-3 : 1e-12}]
    set_layer_rc -corner $corner -layer $other -resistance 1e-3 -capacitance $capacitance
  }
  estimate_parasitics -global_routing
  foreach net $nets {
    lappend wire([get_full_name $net]) [format %.1f [expr {[$net wire_capacitance $scene max] * 1e15}]]
  }
}
set channel [open $out/lengths.txt w]
puts $channel "net $layers"
foreach net $nets {
  set name [get_full_name $net]
  puts $channel "$name $wire($name)"
}
close $channel
