include = "signoff/hemera_slice.limits.toml"
design = "designs/hemera_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/hemera_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hemera_slice/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's memories, for the bench that tests the slice where it stands
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets derived from the top's clock plan (see the specification, Floorplan and clocking)
[[timing.port]]
name = "*"
input_ns = [0.3, 2.5]
output_ns = [-1.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"
