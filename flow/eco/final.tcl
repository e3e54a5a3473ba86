source flow/common.tcl
set_thread_count 4
set level mud
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports

foreach corner $corners {
  read_liberty -corner $corner $::env(LANE_VIEWS)/mud_lane_$corner.lib
}
read_db $::env(ECO_START)/mud.odb
set_dont_use $tech(dont_use)
apply_layer_rc
global_connect
check_supplies {VDD VSS}

# REGISTER NAMES
# Unnamed registers take the new netlist's numbers (scripts/eco_patch.py).
# A gate that holds such a number moves aside first; its name counts for
# nothing.
set block [ord::get_db_block]
set renames {}
proc eco_register_name {database_name synthesis_name output_net} {
  lappend ::renames [list $database_name $synthesis_name $output_net]
}
set net_renames {}
proc eco_net_name {cell_name net_name} {
  lappend ::net_renames [list $cell_name $net_name]
}
source $::env(ECO_NAMES)
set index 0
foreach pair $renames {
  lassign $pair database_name synthesis_name output_net
  set inst [$block findInst $database_name]
  if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    fail "eco: no register $database_name to rename"
  }
  $inst rename "eco_rename_[incr index]"
}
set index 0
foreach pair $renames {
  lassign $pair database_name synthesis_name output_net
  set other [$block findInst $synthesis_name]
  if {$other ne "NULL"} {
    if {[string match sg13g2_*df* [[$other getMaster] getName]]} {
      fail "eco: $synthesis_name is already a register"
    }
    $other rename "${synthesis_name}_gate"
  }
  set inst [$block findInst "eco_rename_[incr index]"]
  $inst rename $synthesis_name
  set net [[$inst findITerm Q] getNet]
  if {[$net getName] ne $output_net} {
    set other [$block findNet $output_net]
    if {$other ne "NULL"} {
      $other rename "${output_net}_net"
    }
    $net rename $output_net
  }
  puts "eco: register $database_name is now $synthesis_name, driving $output_net"
}
set renamed 0
foreach pair $net_renames {
  lassign $pair cell_name net_name
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getName] ne $net_name} {
      set other [$block findNet $net_name]
      if {$other ne "NULL"} {
        $other rename "${net_name}_net"
      }
      $net rename $net_name
      incr renamed
    }
  }
}
puts "eco: $renamed nets of copied gates named as in the new netlist"

# DATABASE AND VIEWS
write_db $out/$level.odb
write_def $out/$level.def
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_power.v

# EXTRACTION
write_corner_spefs $out/$level "$level eco final"

# EXTRACTED TIMING
# One corner a session (flow/eco/report.tcl): slow for setup, the
# electrical limits and the endpoint check, fast for hold.
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  if {[catch {exec env CORNERS=$corner ECO_OUT=$out LANE_VIEWS=$::env(LANE_VIEWS) openroad -no_init -threads 4 -exit \
      -log $out/report_$corner.log flow/eco/report.tcl} message]} {
    fail "final report session at $corner stopped: [string range $message end-400 end]"
  }
}
