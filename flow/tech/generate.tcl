proc fail {message} {
  puts stderr "tech: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing kit file $path"
  }
  return $path
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

if {[llength $argv] != 1} {
  fail "usage: tclsh flow/tech/generate.tcl OUTPUT_DIR"
}
set out [lindex $argv 0]
foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists env($name)]} {
    fail "$name is not set"
  }
}
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2
file mkdir $out

# VIEWS
# Views come from the platform folder, because sign-off reads its technology
# LEF, cell LEF and Liberty there, and a database must be built on the LEF
# that it is checked against.
set tech_lef [need_file $platform/lef/sg13g2_tech.lef]
set cell_lef [need_file $platform/lef/sg13g2_stdcell.lef]
set cell_gds [need_file $platform/gds/sg13g2_stdcell.gds]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef [need_file $platform/lef/$sram.lef]
set sram_gds [need_file $platform/gds/$sram.gds]
set layer_properties [need_file $kit/libs.tech/klayout/tech/sg13g2.lyp]

# The SRAM has no -40 C view. Its -55 C view stands in at the fast corner.
# Its Liberty comes from the kit's own folder, because the platform's copy
# gives A_DOUT a max_capacitance of 6.4e-14 pF (farads written in a pF
# library), which stops repair_design (RSZ-0169).
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
array set sram_corner {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
foreach corner $corners {
  set cell_lib($corner) [need_file $platform/lib/sg13g2_stdcell_$corner.lib]
  set sram_lib($corner) [need_file $kit/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib]
}

# CELL NAMES FROM THE SLOW LIBERTY
set channel [open $cell_lib(slow_1p08V_125C)]
set liberty [read $channel]
close $channel
set cells [lsort -unique [regexp -all -inline -- {\ycell\s*\(\s*"?(sg13g2_\w+)} $liberty]]
set cells [lsearch -all -inline -glob $cells sg13g2_*]
if {[llength $cells] < 50} {
  fail "only [llength $cells] cells read from $cell_lib(slow_1p08V_125C)"
}

proc matching {patterns} {
  global cells
  set found {}
  foreach pattern $patterns {
    set hits [lsearch -all -inline -glob $cells $pattern]
    if {$hits eq {}} {
      fail "no cell matches $pattern"
    }
    lappend found {*}$hits
  }
  return [lsort -unique $found]
}

# DONT USE, EVERY STAGE
# Clock gates are instantiated by hand behind mud_clock_gate, so no tool may
# add one. Tri-state drivers and the hold cell have no use in a synchronous
# block, and dfrbp_2 is barred by the platform.
set dont_use [matching {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_*
}]

# DONT USE, SYNTHESIS ONLY
# Scan flops arrive through scan_replace, delay cells through hold repair,
# and latches only inside the clock gate.
set synth_dont_use [lsort -unique [concat $dont_use [matching {
  sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*
  sg13g2_tiehi sg13g2_tielo sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}]]]

# FILL, TIE, ANTENNA
set fill_cells [matching {sg13g2_fill_*}]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
matching [list [lindex $tie_high 0] [lindex $tie_low 0]]
set antenna_cell [matching sg13g2_antennanp]
set hold_cells [matching {sg13g2_dlygate4sd*}]

# SCAN FLOPS
# Every plain flop must have a scan twin with the same reset pins.
set scan_pairs {}
foreach flop [matching {sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}] {
  set twin [string map {_dfr _sdfr} $flop]
  if {[lsearch -exact $cells $twin] < 0} {
    fail "$flop has no scan twin $twin"
  }
  lappend scan_pairs $flop $twin
}

write_lines $out/dont_use.txt $dont_use
write_lines $out/synth_dont_use.txt $synth_dont_use
write_lines $out/fill_cells.txt $fill_cells
write_lines $out/tie_cells.txt [list "$tie_high" "$tie_low"]

# SETUP FOR YOSYS AND OPENROAD
set setup {}
lappend setup [list set tech(platform) $platform]
lappend setup [list set tech(tech_lef) $tech_lef]
lappend setup [list set tech(cell_lef) $cell_lef]
lappend setup [list set tech(cell_gds) $cell_gds]
lappend setup [list set tech(sram) $sram]
lappend setup [list set tech(sram_lef) $sram_lef]
lappend setup [list set tech(sram_gds) $sram_gds]
lappend setup [list set tech(layer_properties) $layer_properties]
lappend setup [list set tech(corners) $corners]
foreach corner $corners {
  lappend setup [list set tech(cell_lib,$corner) $cell_lib($corner)]
  lappend setup [list set tech(sram_lib,$corner) $sram_lib($corner)]
}
lappend setup [list set tech(site) CoreSite]
lappend setup [list set tech(row_height) 3.78]
lappend setup [list set tech(site_width) 0.48]
lappend setup [list set tech(dont_use) $dont_use]
lappend setup [list set tech(synth_dont_use) $synth_dont_use]
lappend setup [list set tech(fill_cells) $fill_cells]
lappend setup [list set tech(tie_high) $tie_high]
lappend setup [list set tech(tie_low) $tie_low]
lappend setup [list set tech(antenna_cell) $antenna_cell]
lappend setup [list set tech(hold_cells) $hold_cells]
lappend setup [list set tech(scan_pairs) $scan_pairs]
lappend setup [list set tech(tracks) $out/tracks.tcl]
lappend setup [list set tech(rc) $out/rc.tcl]
lappend setup [list set tech(route_layers) $out/route_layers.tcl]
write_lines $out/setup.tcl $setup

# TRACKS
# The platform's grid misses the cells' pins. Every routing layer up to
# Metal5 gets 0.48 um in x (the site width) and 0.42 um in y (a ninth of the
# row), and the top metals keep the platform's own grid.
set tracks {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend tracks "make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42"
}
set channel [open $platform/make_tracks.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^make_tracks (TopMetal1|TopMetal2) } $line]} {
    lappend tracks $line
  }
}
close $channel
if {[llength $tracks] != 7} {
  fail "TopMetal1 and TopMetal2 tracks not found in $platform/make_tracks.tcl"
}
write_lines $out/tracks.tcl $tracks

# LAYER RC
# The table fitted on this block's extraction, one value a level, layer and
# corner, each line led by its level. The stages read rc.tcl, and the own
# checks, which take one level at a time, read that level's lines alone.
set levels {mud_lane mud}
set rc {}
foreach level $levels {
  set level_rc($level) {}
}
set channel [open flow/tech/layer_rc.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+) (set_(layer|wire)_rc -corner .*)$} $line -> level command] && $level in $levels} {
    lappend rc $line
    lappend level_rc($level) $command
  }
}
close $channel
foreach level $levels {
  if {[llength $level_rc($level)] != 3 * 14} {
    fail "[llength $level_rc($level)] RC lines of $level in flow/tech/layer_rc.tcl, expected 14 for each of 3 corners"
  }
  write_lines $out/rc_$level.tcl $level_rc($level)
}
write_lines $out/rc.tcl $rc

# GLOBAL ROUTE CAPACITY
# Metal2 carries the cells' pin access and is reserved most, Metal3 half.
# The placer reads these as well, so they are sourced only before global
# routing, never before placement.
set adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
  TopMetal1 0.15
}
set route {}
foreach {layer value} $adjustments {
  lappend route "set_global_routing_layer_adjustment $layer $value"
}
write_lines $out/route_layers.tcl $route

puts "tech: [llength $cells] cells, [llength $dont_use] barred, [llength $synth_dont_use] barred in synthesis, written to $out"
