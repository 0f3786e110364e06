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

# The slice as a hard macro, from its placed database
[[macro]]
name = "hemera_slice"
lef = "build/hemera_slice/abstract/hemera_slice.lef"
lib = { slow = "build/hemera_slice/abstract/hemera_slice_slow.lib", typical = "build/hemera_slice/abstract/hemera_slice_typ.lib", fast = "build/hemera_slice/abstract/hemera_slice_fast.lib" }

# Test ports and every port in shift mode, and the board's driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10
