source build/tech/setup.tcl
set_thread_count 4

if {![file isfile $::env(DATABASE)]} {
  puts "handoff netlists: FAIL, $::env(DATABASE) not found"
  exit 1
}
read_db $::env(DATABASE)
write_verilog {*}$::env(OPTIONS) $::env(OUT).v
write_verilog -include_pwr_gnd $::env(OUT)_power.v
puts "handoff netlists: $::env(OUT).v and $::env(OUT)_power.v"
