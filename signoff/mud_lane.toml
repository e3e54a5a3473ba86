include = "signoff/mud_lane.limits.toml"
design = "designs/mud_lane.json"

[files]
synth = "build/mud_lane/synth/mud_lane.v"
odb = "build/mud_lane/final/mud_lane.odb"
gds = "build/mud_lane/final/mud_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_lane.shift.sdc"]

# The platform's copy of the SRAM Liberty gives A_DOUT a max_capacitance in
# farads within a pF library, so the kit's own views are named. The kit has
# no -40 C view, and its -55 C view serves the fast corner.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[timing.port]]
name = "clk"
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
name = "seq_*"
input_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
input_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sum_*"
output_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "dec_*"
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 15.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, and the RTL ties scan_out low"
