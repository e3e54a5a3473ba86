source build/tech/setup.tcl

set out $::env(OUT)
file mkdir $out

proc fail {message} {
  puts "rc-fit: FAIL, $message"
  exit 1
}

proc load {database} {
  global tech
  if {![file isfile $database]} {
    fail "$database not found"
  }
  read_liberty $tech(cell_lib,typ_1p20V_25C)
  read_liberty $tech(sram_lib,typ_1p20V_25C)
  read_db $database
}

# No SDC is read, so the clock nets are estimated like any other net.
if {$::env(MODE) eq "estimate"} {
  load $::env(DATABASE)
  if {![file isfile $::env(RC_FILE)]} {
    fail "$::env(RC_FILE) not found"
  }
  source $::env(RC_FILE)
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  write_guides $out/guides.txt
  set channel [open $out/units.txt w]
  puts $channel [[ord::get_db_block] getDbUnitsPerMicron]
  close $channel
} else {
  load $::env(DATABASE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
  write_spef $out/extracted.spef
  write_def $out/routed.def
}
