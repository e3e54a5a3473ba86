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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
