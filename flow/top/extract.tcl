source flow/common.tcl
set level mud
set stage $::env(EXTRACT_STAGE)
set out build/$level/$stage/spef
file mkdir $out

load_stage $level $stage

# EXTRACTION
# The routed top is extracted for each ECO round in a session of its own,
# because extraction drops the router's patches from the database that holds
# it (the detailed router then stops on non-orthogonal wires). As for the
# lane, the platform's rules are nominal, so the slow and fast corners get
# their capacitance scaled by 1.12 and 0.88, as sign-off reads the same
# rules, and the writer's time stamp is replaced by the stage's name.
set rules $tech(platform)/rcx_patterns.rules
if {![file isfile $rules]} {
  fail "extraction rules $rules not found"
}
array set rc_scale {
  slow_1p08V_125C 1.12
  typ_1p20V_25C   1.00
  fast_1p32V_m40C 0.88
}
proc fix_spef_date {path} {
  global level stage
  set in [open $path r]
  set text [read $in]
  close $in
  if {![regsub {\*DATE "[^"\n]*"} $text "*DATE \"$level $stage\"" text]} {
    fail "$path has no *DATE line"
  }
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}
define_process_corner -ext_model_index 0 nominal
foreach corner $corners {
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor 1.0 -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
  write_spef $out/${level}_$corner.spef
  fix_spef_date $out/${level}_$corner.spef
}
