include = "signoff/hemera.limits.toml"
design = "designs/hemera.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/hemera/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hemera/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
