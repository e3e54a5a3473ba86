source flow/common.tcl
set level mud_lane
set stage $::env(EXTRACT_STAGE)
set out build/$level/$stage/spef
file mkdir $out

load_stage $level $stage

# EXTRACTION
# The platform's rules are nominal, so the slow and fast corners get their
# capacitance scaled by 1.12 and 0.88, as sign-off reads the same rules.
# This runs in a session of its own, because extraction drops the router's
# patches from the database that holds it.
set rules $tech(platform)/rcx_patterns.rules
array set rc_scale {
  slow_1p08V_125C 1.12
  typ_1p20V_25C   1.00
  fast_1p32V_m40C 0.88
}
define_process_corner -ext_model_index 0 nominal
foreach corner $corners {
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor 1.0 -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
  write_spef $out/${level}_$corner.spef
}
