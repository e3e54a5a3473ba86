source flow/common.tcl
set_thread_count 4

# NETS OF THE START DATABASE
# Each signal net with the instance and pin that drive it, so that the patch
# can take a subcone from the database where synthesis named it alike.
read_db $::env(ECO_START)
set channel [open $::env(ECO_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $channel "[$net getName]\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
    }
  }
}
close $channel
