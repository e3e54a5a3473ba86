source build/tech/setup.tcl
set_thread_count 4

if {![file isfile $::env(DATABASE)]} {
  puts "handoff abstract: FAIL, $::env(DATABASE) not found"
  exit 1
}
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
puts "handoff abstract: [[ord::get_db_block] getName] written to $::env(OUT)"
