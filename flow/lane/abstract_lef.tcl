source flow/common.tcl
set level mud_lane
set stage $::env(ABSTRACT_STAGE)

set views build/$level/abstract
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}

load_stage $level $stage

file mkdir $views
set lef $views/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# OBSTRUCTIONS OVER THE WHOLE DIE
# With -bloat_occupied_layers each occupied layer is blocked over the block's
# bounding box, which follows the routing: on closure run 6 the final lane's
# box began at x = 4.655 um, 0.145 um west of the core edge where the
# planning view's, written after the clock tree, began (4.8 um); the shape
# that reaches there was not located. The top is laid out with the planning view and
# signed off against the final one, so the two must agree. Every obstruction
# rectangle is widened to the die, which holds the block's bounding box at
# any stage; the layers stay those that the block occupies.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bbox [$block getBBox]
if {[$bbox xMin] < [$die xMin] || [$bbox yMin] < [$die yMin]
    || [$bbox xMax] > [$die xMax] || [$bbox yMax] > [$die yMax]} {
  fail "the block's bounding box leaves the die"
}
set die_rect [format "RECT %s %s %s %s ;" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set in [open $lef r]
set lines [split [read $in] "\n"]
close $in
set out_lines {}
set in_obs 0
set widened 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "$indent$die_rect"
    incr widened
  }
  lappend out_lines $line
}
if {$widened == 0} {
  fail "no obstruction rectangle found in $lef"
}
set out [open $lef w]
puts -nonewline $out [join $out_lines "\n"]
close $out
puts "abstract: $widened obstruction rectangles widened to the die ($die_rect)"
