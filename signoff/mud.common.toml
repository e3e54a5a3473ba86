[[mode]]
name = "func"
sdc = ["constraints/mud.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud.shift.sdc"]

# The platform's copy of the SRAM Liberty gives A_DOUT a max_capacitance in
# farads within a pF library, so the kit's own views are named. The kit has
# no -40 C view, and its -55 C view serves the fast corner.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[vars]
lane_views = "build/mud_lane/abstract"

[[macro]]
name = "mud_lane"
lef = "$lane_views/mud_lane.lef"
gds = "build/mud_lane/final/mud_lane.gds"
lib = { slow_1p08V_125C = "$lane_views/mud_lane_slow_1p08V_125C.lib", typ_1p20V_25C = "$lane_views/mud_lane_typ_1p20V_25C.lib", fast_1p32V_m40C = "$lane_views/mud_lane_fast_1p32V_m40C.lib" }

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "stream_clk"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "axil_rst_n"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "stream_rst_n"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "axil_phase"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axis_t*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_t*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "axil_phase"
modes = ["shift"]
input_ns = [0.0, 8.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n", "stream_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through mud_reset_sync in every domain that they clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n", "stream_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets inactive while shifting"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, and the RTL ties scan_out low"

# Inputs and outputs that the interface's definition leaves unused (the
# specification's interface section).
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words on word addresses; the byte offset in address bits 1:0 is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has a writable bit above bit 15, so the upper half-word of a write and its two strobes are ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "a stream sample carries I in bits 9:0 and Q in bits 25:16; the other bits are ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"
