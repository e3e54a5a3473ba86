yosys -import

source build/tech/setup.tcl
set level $::env(LEVEL)
set rtl_files $::env(RTL_FILES)
set out build/$level/synth
set reports $out/reports
file mkdir $reports

# Synthesis is timed at the slow corner, where setup is signed off.
set corner slow_1p08V_125C
set cell_lib $tech(cell_lib,$corner)
set period_ps 8680

# READ
read_liberty -lib $cell_lib
read_liberty -lib $tech(sram_lib,$corner)

# The top is built around the hardened lane, which arrives as a block with
# its own LEF and Liberty.
set slang_args [list --top $level]
if {$level eq "mud"} {
  lappend slang_args --blackboxed-module mud_lane
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# read_slang gives each black-box lane the generate index of the lane's own
# RTL as a parameter (e), which OpenROAD's Verilog reader cannot parse. The
# hardened lane takes no parameters, so all are removed.
if {$level eq "mud"} {
  tee -q -o $out/lane_cells.txt dump t:mud_lane
  set channel [open $out/lane_cells.txt]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
  foreach name [lsort -unique $names] {
    setparam -unset $name t:mud_lane
  }
}

# GENERIC SYNTHESIS
synth -top $level -flatten -booth -run :fine
synth -top $level -flatten -booth -run fine:check
chformal -remove
opt -purge

# CELL MAPPING
set dont_use_args {}
foreach cell $tech(synth_dont_use) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# The mapping script is delay driven (map, not the area mapper &nf). It has
# no buffering step, because ABC's buffer trees would be stripped again
# before placement and repair_design builds its own.
set abc_script $out/abc.script
set channel [open $abc_script w]
puts $channel [join {
  strash
  dch
  {map -B 0.9}
  topo
  {stime -c}
  {upsize -c}
  {dnsize -c}
} \n]
close $channel
set abc_constraints $out/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $abc_constraints -D $period_ps

# NAMES AND TIES
# Ports stay buses, because the top and the testbench connect to them as
# vectors. Only inner nets are split.
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_dfrbp*
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# CHECKS AND REPORTS
tee -o $reports/check.rpt check -mapped -assert
tee -o $reports/stat.rpt stat -liberty $cell_lib -liberty $tech(sram_lib,$corner)
tee -o $reports/stat_no_buffers.rpt stat -liberty $cell_lib -liberty $tech(sram_lib,$corner) t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec $out/$level.v
set channel [open $out/$level.v]
set netlist [read $channel]
close $channel
if {[regexp {mud_lane\s*#\s*\(} $netlist]} {
  file delete $out/$level.v
  error "a mud_lane instance in $out/$level.v still carries parameters"
}
