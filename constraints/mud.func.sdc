# CORE CLOCK
create_clock -name clk -period 8.6806 [get_ports clk]
set_clock_uncertainty -setup 0.2604 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI4-LITE CLOCK
# The gate passes every second core edge, so axil_clk is clk divided by 2 on
# the gate output. Its source is the gate's own clock pin, to keep the timer
# from tracing the latency through the toggle flop that drives the enable.
create_generated_clock -name axil_clk -master_clock clk -divide_by 2 \
  -source [get_pins u_axil_gate.u_gate/CLK] [get_pins u_axil_gate.u_gate/GCLK]
set_clock_uncertainty -setup 0.5208 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# STREAM CLOCK
create_clock -name stream_clk -period 10.4167 [get_ports stream_clk]
set_clock_uncertainty -setup 0.3125 [get_clocks stream_clk]
set_clock_uncertainty -hold 0.05 [get_clocks stream_clk]

# TEST CONTROLS
# Scan shift and the clock gate and reset overrides are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# STREAM IN
set stream_outside [at_mean_arrival stream_clk]
set stream_inputs [get_ports s_axis_t* -filter "direction == input"]
set_input_delay {*}$stream_outside -max 4.7 $stream_inputs
set_input_delay {*}$stream_outside -min 0.0 $stream_inputs
set_output_delay {*}$stream_outside -max 4.7 [get_ports s_axis_tready]
set_output_delay {*}$stream_outside -min 0.0 [get_ports s_axis_tready]

# DECISIONS OUT
set core_outside [at_mean_arrival clk]
set decision_outputs [get_ports m_axis_t* -filter "direction == output"]
set_output_delay {*}$core_outside -max 3.5 $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# AXI4-LITE
set axil_outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$axil_outside -max 8.7 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 8.7 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# AXI4-LITE PHASE
# axil_phase comes from the register that divides the chip's AXI4-Lite clock,
# so it is a core-clock input and gets half the period outside.
set_input_delay {*}$core_outside -max 4.3 [get_ports axil_phase]
set_input_delay {*}$core_outside -min 0.0 [get_ports axil_phase]

# SCAN CHAINS
# Chains 0 to 17 run on clk (lanes and top core), chain 18 on stream_clk.
# The ports carry chain data only in shift mode and get 2 ns outside here.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_chains -filter "direction == input"]
set core_scan_out [get_ports $core_chains -filter "direction == output"]
set_input_delay {*}$core_outside -max 2.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$stream_outside -max 2.0 [get_ports {scan_in[18]}]
set_input_delay {*}$stream_outside -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$stream_outside -max 2.0 [get_ports {scan_out[18]}]
set_output_delay {*}$stream_outside -min 0.0 [get_ports {scan_out[18]}]

# RESETS
# The three resets are asynchronous and reach only the reset synchronizers.
# Each is bounded to one core period from the port, with no hold check.
set reset_ports [get_ports {rst_n axil_rst_n stream_rst_n}]
set_max_delay 8.68 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# STREAM CROSSINGS
# The stream FIFO passes Gray pointers and held words between stream_clk and
# clk, and the reset synchronizers pass the other domain's reset. The two
# clocks have no fixed phase, so each crossing is bounded to one core period
# with no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks stream_clk] -to [get_clocks clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks stream_clk]
set_false_path -hold -from [get_clocks stream_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks stream_clk]
