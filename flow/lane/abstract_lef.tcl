source flow/common.tcl
set level mud_lane
set stage $::env(ABSTRACT_STAGE)

load_stage $level $stage

file mkdir build/$level/abstract
write_abstract_lef -bloat_occupied_layers build/$level/abstract/$level.lef
