source flow/common.tcl
set level mud
set stage $::env(EXTRACT_STAGE)
set out build/$level/$stage/spef
file mkdir $out

load_stage $level $stage

# EXTRACTION
# The routed top is extracted for each ECO round in a session of its own,
# because extraction drops the router's patches from the database that holds
# it (the detailed router then stops on non-orthogonal wires). The corners
# are scaled as sign-off scales them (write_corner_spefs in flow/common.tcl).
write_corner_spefs $out/$level "$level $stage"
