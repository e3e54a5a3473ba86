source flow/common.tcl
set level mud_lane
set stage $::env(ABSTRACT_STAGE)

set views build/$level/abstract
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}

load_stage $level $stage

file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$level.lef
