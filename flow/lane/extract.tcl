source flow/common.tcl
set level mud_lane
set stage $::env(EXTRACT_STAGE)
set out build/$level/$stage/spef
file mkdir $out

load_stage $level $stage

# EXTRACTION
# In a session of its own, because extraction drops the router's patches
# from the database that holds it. The corners are scaled as sign-off
# scales them (write_corner_spefs in flow/common.tcl).
write_corner_spefs $out/$level "$level $stage"
