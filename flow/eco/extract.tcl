source flow/common.tcl
set stage $::env(ECO_STAGE)
file mkdir $stage/spef

# EXTRACTION
# In a session of its own, as the top's ECO rounds do, because extraction
# drops the router's patches from the database that holds it.
read_db $stage/mud.odb
apply_layer_rc
write_corner_spefs $stage/spef/mud "mud eco [file tail $stage]"
