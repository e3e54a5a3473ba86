# CLOCK
create_clock -name clk -period 8.6806 [get_ports clk]
set_clock_uncertainty -setup 0.2604 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
# Scan shift and the clock gate overrides are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EXCHANGE PORTS
# Every exchange port is registered in the lane and again at the hub, so a
# lane-to-top path is a register, the channel wire and a register. Of the
# 8.42 ns left after setup uncertainty, each end keeps 2.5 ns for its own
# clock-to-output or setup and the wire to its register, and the channel
# gets the other 3.42 ns. The outside share seen from the lane is
# 8.6806 - 0.2604 - 2.5 = 5.92 ns, written as 5.9 ns.
set exchange_inputs [get_ports {seq_* res_* cfg_* dec_*} -filter "direction == input"]
set exchange_outputs [get_ports {sum_* cfg_* dec_*} -filter "direction == output"]
set_input_delay {*}$outside -max 5.9 $exchange_inputs
set_input_delay {*}$outside -min 0.0 $exchange_inputs
set_output_delay {*}$outside -max 5.9 $exchange_outputs
set_output_delay {*}$outside -min 0.0 $exchange_outputs

# RESET
# rst_n leaves the top's synchronizer in the upper arm and fans out to every
# flop of the lane, so the lane keeps 5.4 ns of the period for its tree.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN CHAINS
# Chain ends are stitched by location and may lie far from the inner
# corner, so the lane keeps half the period for them.
set_input_delay {*}$outside -max 4.3 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
