kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.68

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 17.3611
uncertainty_ns = [0.05, 0.5208]

[[timing.clock]]
name = "stream_clk"
modes = ["func"]
period_ns = 10.4167
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "s_axis_t*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_record_cycles"
max = 90000

[[goal]]
figure = "die_area_um2"
max = 14399000
