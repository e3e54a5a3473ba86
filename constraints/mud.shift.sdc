# SHIFT CLOCKS
# test_mode opens every gate, so the lanes and the AXI4-Lite slave shift on
# clk itself and axil_clk is not defined in this mode.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name stream_clk -period 40.0 [get_ports stream_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk stream_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk stream_clk}]

# TEST CONTROLS
# Shift mode holds the scan enable high, every clock gate open and the
# reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The lane's views hold its port budgets and do not follow the corner, so
# they are derated as a view that is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */mud_lane]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */mud_lane]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set stream_outside [at_mean_arrival stream_clk]

# SCAN CHAINS
# Chains 0 to 17 shift on clk and chain 18 on stream_clk. The tester gets a
# quarter of the period on each side.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_chains -filter "direction == input"]
set core_scan_out [get_ports $core_chains -filter "direction == output"]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$stream_outside -max 10.0 [get_ports {scan_in[18]}]
set_input_delay {*}$stream_outside -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$stream_outside -max 10.0 [get_ports {scan_out[18]}]
set_output_delay {*}$stream_outside -min 0.0 [get_ports {scan_out[18]}]

# FUNCTIONAL PORTS
# Same absolute budgets as in functional mode, with the AXI4-Lite ports on clk.
set stream_inputs [get_ports s_axis_t* -filter "direction == input"]
set_input_delay {*}$stream_outside -max 4.7 $stream_inputs
set_input_delay {*}$stream_outside -min 0.0 $stream_inputs
set_output_delay {*}$stream_outside -max 4.7 [get_ports s_axis_tready]
set_output_delay {*}$stream_outside -min 0.0 [get_ports s_axis_tready]
set decision_outputs [get_ports m_axis_t* -filter "direction == output"]
set_output_delay {*}$core_outside -max 3.5 $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set axil_inputs [get_ports {s_axil_* axil_phase} -filter "direction == input"]
set axil_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 8.7 $axil_inputs
set_input_delay {*}$core_outside -min 0.0 $axil_inputs
set_output_delay {*}$core_outside -max 8.7 $axil_outputs
set_output_delay {*}$core_outside -min 0.0 $axil_outputs

# RESETS
# With the synchronizers bypassed the resets reach every flop directly. The
# tester holds them inactive while shifting, and each is bounded to one core
# period of the functional clock, with no hold check.
set reset_ports [get_ports {rst_n axil_rst_n stream_rst_n}]
set_max_delay 8.68 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# STREAM CROSSINGS
# The two shift clocks come from separate tester pins, so the functional
# crossings keep the bound that they have in functional mode.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks stream_clk] -to [get_clocks clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks stream_clk]
set_false_path -hold -from [get_clocks stream_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks stream_clk]
