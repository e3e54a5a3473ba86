source flow/common.tcl
set_thread_count 4
set level mud

# NETLIST AND VIEWS
# The lane comes in as its abstract, or as the provisional outline and budget
# views while the lane flow has not written one.
set lane_views $::env(LANE_VIEWS)
set lane_lef $lane_views/mud_lane.lef
foreach file [list $lane_lef {*}[lmap corner $corners {string cat $lane_views/mud_lane_$corner.lib}]] {
  if {![file isfile $file]} {
    fail "lane view $file not found"
  }
}
foreach corner $corners {
  read_liberty -corner $corner $lane_views/mud_lane_$corner.lib
}
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
read_lef $tech(sram_lef)
read_lef $lane_lef
read_verilog build/$level/synth/$level.v
link_design $level
set_dont_use $tech(dont_use)
apply_layer_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster mud_lane]
set sram_master [[ord::get_db] findMaster $tech(sram)]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# OUTLINE
# Two lanes and the arm between them across, two lanes and the band between
# them up, rounded up to whole sites and rows. The core is inset by ten
# sites and one row, as in the lane.
set site $tech(site_width)
set row $tech(row_height)
set arm 590.0
set band 520.0
set inset_x [expr {10 * $site}]
set inset_y $row
set core_width [expr {ceil((2 * $lane_width + $arm) / $site) * $site}]
set core_height [expr {ceil((2 * $lane_height + $band) / $row) * $row}]
set die_width [expr {$core_width + 2 * $inset_x}]
set die_height [expr {$core_height + 2 * $inset_y}]
initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]]
source $tech(tracks)
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

set west $inset_x
set south $inset_y
set east [expr {$inset_x + $core_width}]
set north [expr {$inset_y + $core_height}]
set arm_west [expr {$west + $lane_width}]
set arm_east [expr {$east - $lane_width}]
set band_south [expr {$south + $lane_height}]
set band_north [expr {$north - $lane_height}]

# SCAN FLOPS
# Swapped before the power grid exists, since scan_replace crashes on a
# database that has one.
source flow/scan/replace.tcl

# LANES
# Each lane is drawn with its inner corner at the north-east, and the
# mirrored copies turn that corner towards the hub.
foreach {name x y orient} [list \
  u_lane_0 $west $south R0 \
  u_lane_1 $arm_east $south MY \
  u_lane_2 $west $band_north MX \
  u_lane_3 $arm_east $band_north R180] {
  if {[$block findInst $name] eq "NULL"} {
    fail "lane $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# SRAM STRIPS
# The record store runs along the north side of the band with its pins
# south, the residual buffer along the south side with its pins north, and
# the spine lies between them. Banks sit in pairs at the core's west and
# east ends, so the gap between the pairs is the hub. The residual buffer
# leaves the place next to the hub on the east free for the decision path.
set spine 120.0
set channel [expr {($band - 2 * $sram_height - $spine) / 2}]
set channel [expr {round($channel / 0.005) * 0.005}]
set record_y [expr {$band_north - $channel - $sram_height}]
set residual_y [expr {$band_south + $channel}]
# Banks of a pair stand apart by twice the row halo, so that no row is left
# between them, which clears the kit's n-well spacing (NW.b1, 1.66 um)
# between the macros' wells.
set bank_gap [expr {8 * $tech(site_width)}]
set slot_x [list \
  $west \
  [expr {$west + $sram_width + $bank_gap}] \
  [expr {$east - 2 * $sram_width - $bank_gap}] \
  [expr {$east - $sram_width}]]

proc sram_of {store bank} {
  global tech
  set inst [[ord::get_db_block] findInst $store.u_bank_$bank.u_sram]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tech(sram)} {
    fail "no SRAM for $store bank $bank"
  }
  return [$inst getName]
}

foreach bank {0 1 2 3} slot {0 1 2 3} {
  place_macro -macro_name [sram_of u_record_store $bank] \
    -location [list [lindex $slot_x $slot] $record_y] -orientation R0 -exact
}
foreach bank {0 1 2} slot {0 1 3} {
  place_macro -macro_name [sram_of u_residual_buffer $bank] \
    -location [list [lindex $slot_x $slot] $residual_y] -orientation MX -exact
}
check_macros
puts [format "band: channels %.3f um, spine %.2f um, hub %.2f um" $channel \
  [expr {$record_y - $residual_y - $sram_height}] [expr {$east - $west - 4 * $sram_width - 2 * $bank_gap}]]

# ROWS AND KEEP-OUTS
# One row of halo keeps the SRAM pins reachable. The channels between a lane
# and the strip beside it hold no cells, since nothing in them could be
# routed out past the strip.
cut_rows -halo_width_x [expr {4 * $site}] -halo_width_y $row
foreach {x1 x2} [list $west $arm_west $arm_east $east] {
  create_blockage -region [list $x1 $band_south $x2 $residual_y]
  create_blockage -region [list $x1 [expr {$record_y + $sram_height}] $x2 $band_north]
}

# The five rows along each SRAM pin edge are held at half density for the
# read registers and the SRAM hold cells after the clock tree.
set pin_band [expr {5 * $row}]
foreach slot {0 1 2 3} {
  set x [lindex $slot_x $slot]
  create_blockage -region [list $x [expr {$record_y - $row - $pin_band}] [expr {$x + $sram_width}] [expr {$record_y - $row}]] -max_density 50
}
foreach slot {0 1 3} {
  set x [lindex $slot_x $slot]
  set edge [expr {$residual_y + $sram_height + $row}]
  create_blockage -region [list $x $edge [expr {$x + $sram_width}] [expr {$edge + $pin_band}]] -max_density 50
}

# TIE CELLS
repair_tie_fanout -separation 10 [lindex $tech(tie_low) 0]/[lindex $tech(tie_low) 1]
repair_tie_fanout -separation 10 [lindex $tech(tie_high) 0]/[lindex $tech(tie_high) 1]

# PINS
# Samples enter on the west and decisions leave on the east, both inside the
# spine. The register port, clocks, resets and scan leave north across the
# upper arm, apart from the stream clock and reset, which stay with the
# samples.
set spine_south [expr {$residual_y + $sram_height + $row}]
set spine_north [expr {$record_y - $row}]
set west_pins [get_ports {s_axis_* stream_clk stream_rst_n}]
set east_pins [get_ports m_axis_*]
set north_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match s_axis_* $name] && ![string match m_axis_* $name] && $name ni {stream_clk stream_rst_n}} {
    lappend north_pins $port
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$spine_south-$spine_north
set_io_pin_constraint -pin_names $east_pins -region right:$spine_south-$spine_north
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$arm_west + 20}]-[expr {$arm_east - 20}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal4} -min_distance 2 -min_distance_in_tracks

# UNIT REGIONS
# The upper arm holds the register slave, the sequencer, the reset logic and
# the lane clock gates next to the clk pin, and the lower arm the decision
# read-out. Both regions are inclusive, so other logic may still use them.
proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    fail "region $name matches no instance"
  }
  puts "region $name: $count instances"
  return $group
}

# The logic that synthesis flattened has lost its module names (cells named
# _NNNNN_). This adds to a group every such cell in the fan-in of its
# members, up to the next named cell or port, unless another group holds it.
proc add_fan_in {group} {
  set work [$group getInsts]
  set added 0
  for {set index 0} {$index < [llength $work]} {incr index} {
    foreach iterm [[lindex $work $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^_[0-9]+_$} [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      $group addInst $inst
      lappend work $inst
      incr added
    }
  }
  puts "group [$group getName]: $added unnamed cells of its fan-in added"
}

add_region upper_arm [list $arm_west $band_north $arm_east $north] \
  {u_axil_regs.* u_sequencer.* u_core_reset_sync.* u_axil_reset_sync.* u_lane_gate_* u_axil_gate.* axil_toggle*}
# THE STREAM FIFO
# Every wire of the four west banks leaves the spine where the west strips
# end, at its mouth. Left free, the placer drew the stream FIFO there, and
# global routing overflowed at the mouth (about 60 gcells between x = 1,300
# and 1,600 um). Held in the west spine, the FIFO's own wiring overflowed
# the spine there instead (880 at placement). The hub has room, so the
# FIFO, the stream input and the record write registers are held at the
# hub's west end, just past the mouth; only the 34 sample wires run the
# length of the spine. The region spans the band's full height: one of the
# spine's alone made global placement diverge, since the placer counts
# 0.153 mm2 of fixed area in every region, whatever it holds.
set hub_west [expr {$west + 2 * $sram_width + $bank_gap}]
add_region stream_hub [list $hub_west $band_south [expr {$hub_west + 500.0}] $band_north] \
  {u_stream_in.* u_stream_reset_sync.* store_data* store_word* store_write* store_buffer*}

# The read-out's product logic is unnamed. In a placement that held only
# its registers in the arm, the placer drew that logic 800 um east into the
# hub and the product missed the period by 6.3 ns, so the arm holds the
# read-out's whole fan-in.
add_fan_in [add_region lower_arm [list $arm_west $south $arm_east $band_south] \
  {u_decision_out.*}]

# REPORTS
file mkdir build/$level/floorplan/reports
report_design_area > build/$level/floorplan/reports/area.rpt

save_stage $level floorplan
