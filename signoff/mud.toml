include = "signoff/mud.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mud/synth/mud.v"
odb = "build/mud/final/mud.odb"
gds = "build/mud/final/mud.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
