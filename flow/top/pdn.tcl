source flow/common.tcl
set_thread_count 4
set level mud

load_stage $level floorplan

# SUPPLY NETS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both run from the core
# supply, and each lane has its own VDD and VSS pins on TopMetal1.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top owns TopMetal2, whose straps run east to west over the whole block
# and carry its supply pins. TopMetal1 straps reach down to the Metal1 rails
# in the top region only, since TopMetal1 over a lane is the lane's own.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM's supply pins run upright on Metal4 over its full height. Metal5
# stripes across each bank pick them up and join the TopMetal1 straps. The
# pitch is kept wide because the lane pins under the strips escape to the
# hub on Metal5 over the banks.
define_pdn_grid -name sram -macro -cells $tech(sram) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# LANE GRID
# Vias only, from the core's TopMetal2 straps down onto the lanes' TopMetal1
# pins.
define_pdn_grid -name lane -macro -cells mud_lane
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

check_supplies {VDD VSS} 1

save_stage $level pdn
