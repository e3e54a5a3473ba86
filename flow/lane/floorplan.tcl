source flow/common.tcl
set level mud_lane

load_netlist $level build/$level/synth/$level.v

# OUTLINE
# Set at RTL freeze so that the routed cells and both banks fill about 52%
# of the core, about 2,000 x 1,300 um. The die is a whole number of sites
# wide and of rows high, so the track grid, the rows and the die edge all
# line up. The core is inset by ten sites and one row on every side.
set site $tech(site_width)
set row $tech(row_height)
set die_width [expr {4167 * $site}]
set die_height [expr {344 * $row}]
set inset_x [expr {10 * $site}]
set inset_y $row
initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
source $tech(tracks)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# SCAN FLOPS
# Swapped before the power grid exists, since scan_replace crashes on a
# database that has one.
source flow/scan/replace.tcl

# SOFT-SYMBOL BANKS
# Each bank lies flush with the south edge of the core under its own engine.
# The SRAM's signal pins are on its south edge as drawn, so MX turns them
# north towards the logic.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tech(sram)} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 2} {
  fail "expected 2 soft-symbol banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set west_x $core_llx
set east_x [expr {$core_urx - $bank_width}]
foreach inst $banks x [list $west_x $east_x] {
  place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation MX -exact
  puts "bank [$inst getName] at [format %.2f $x] [format %.2f $core_lly] MX"
}
check_macros

# ROWS AND KEEP-OUTS
# One row of halo keeps the SRAM pins reachable. The gap between the banks
# is closed to cells, because a channel that narrow would fill with logic
# that has no routing out of it.
set halo_x [expr {4 * $site}]
set halo_y $row
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set bank_top [expr {$core_lly + $bank_height}]
create_blockage -region [list [expr {$west_x + $bank_width}] $core_lly $east_x [expr {$bank_top + $halo_y}]]

# The five rows above each pin edge are held at half density for the read
# registers now and the SRAM hold cells after the clock tree.
set pin_band [expr {5 * $row}]
foreach x [list $west_x $east_x] {
  create_blockage -region [list $x [expr {$bank_top + $halo_y}] [expr {$x + $bank_width}] [expr {$bank_top + $halo_y + $pin_band}]] -max_density 50
}

# TIE CELLS
# Every flop of the kit has a reset pin, so each flop without a reset ties
# RESET_B high. One tie cell serves up to eight of them, the Liberty's
# fanout limit, in place of one each.
repair_tie_fanout -separation 10 -max_fanout 8 [lindex $tech(tie_low) 0]/[lindex $tech(tie_low) 1]
repair_tie_fanout -separation 10 -max_fanout 8 [lindex $tech(tie_high) 0]/[lindex $tech(tie_high) 1]

# PINS
# Every pin sits at the inner (north-east) corner. The decision read-out
# leaves east, towards the arm that holds it, and all other ports leave
# north, towards the hub and the upper arm.
set north_length 320
set east_length 220
set corner_gap 20
set east_pins [get_ports dec_*]
set north_pins {}
foreach port [get_ports *] {
  if {![string match dec_* [get_full_name $port]]} {
    lappend north_pins $port
  }
}
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {$die_width - $north_length}]-[expr {$die_width - $corner_gap}]
set_io_pin_constraint -pin_names $east_pins \
  -region right:[expr {$die_height - $east_length}]-[expr {$die_height - $corner_gap}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal4} -min_distance 2 -min_distance_in_tracks

# REPORTS
file mkdir build/$level/floorplan/reports
tee -quiet -file build/$level/floorplan/reports/area.rpt {report_design_area}

save_stage $level floorplan
