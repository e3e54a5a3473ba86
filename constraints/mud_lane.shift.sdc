# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
# Shift mode holds the scan enable high and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN CHAINS
# The block's scan ports keep 10 ns outside the block and the top's wires
# up to 5 ns more, which leaves the lane 25 ns of the 40 ns shift period.
set_input_delay {*}$outside -max 15.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 15.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# EXCHANGE PORTS AND RESET
# Same absolute budgets as in functional mode.
set exchange_inputs [get_ports {seq_* res_* cfg_* dec_*} -filter "direction == input"]
set exchange_outputs [get_ports {sum_* cfg_* dec_*} -filter "direction == output"]
set_input_delay {*}$outside -max 5.9 $exchange_inputs
set_input_delay {*}$outside -min 0.0 $exchange_inputs
set_output_delay {*}$outside -max 5.9 $exchange_outputs
set_output_delay {*}$outside -min 0.0 $exchange_outputs
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
