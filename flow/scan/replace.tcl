# SCAN REPLACE
scan_replace

set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flops left without scan, first [lrange $plain 0 4]"
}
puts "scan_replace: $scan scan flops"
