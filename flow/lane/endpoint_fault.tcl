source flow/common.tcl
set level mud_lane
set out build/endpoint-fault
file mkdir $out

load_stage $level cts
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FAULT
# The clock network is traced first, as in the stage, and the first bank's
# clock gate is then moved to a net that nothing drives.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tech(sram)} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] == 0} {
  fail "no SRAM in the clock tree checkpoint"
}
set bank [$block findInst [lindex [lsort $banks] 0]]
set gate [[[[$bank findITerm A_CLK] getNet] getFirstOutput] getInst]
report_worst_slack -max
set pin [$gate findITerm CLK]
$pin disconnect
$pin connect [odb::dbNet_create $block endpoint_fault_clock]
puts "[$gate getName]/CLK moved to endpoint_fault_clock"

# REFRESH AND CHECK
sta::network_changed
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_endpoints $out/check_setup.rpt
