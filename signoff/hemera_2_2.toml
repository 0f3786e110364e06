include = "signoff/hemera.limits.toml"
design = "designs/hemera_2_2.json"
patience = 3

# The routed database by default; -D stage=place runs the checks that need no routing on an earlier stage
[vars]
stage = "final"

[files]
synth = "build/hemera_2_2/synth/netlist.v"
odb = "build/hemera_2_2/$stage/$stage.odb"
gds = "build/hemera_2_2/final/final.gds"

# Release 2.0's power goal, carried over as a ceiling
[[goal]]
figure = "power_mw"
max = 73.94

# Power on the workload's own pulses of 4,096 scatterers, as release 2.0's goal was set
# The workload run appends the sustained case of short pulses, whose lower activity would flatter the figure.
[power]
workload = "test=workload +case_alone"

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

# The slice as a hard macro, from its final database
[[macro]]
name = "hemera_slice"
lef = "build/hemera_slice_2_2/abstract/hemera_slice.lef"
gds = "build/hemera_slice_2_2/final/final.gds"
report = "build/signoff/hemera_slice_2_2/report.json"
lib = { slow = "build/hemera_slice_2_2/abstract/hemera_slice_slow.lib", typical = "build/hemera_slice_2_2/abstract/hemera_slice_typ.lib", fast = "build/hemera_slice_2_2/abstract/hemera_slice_fast.lib" }

# Test ports and every port in shift mode, and the board's driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Crossings between the clocks and from the resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice*.rst_n", "u_slice*.ring_rst_n"]
reason = "each slice releases both resets through synchronizers of its own, which the slice's own crossing check holds"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through the two-flop synchronizer of its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and both resets stay released while a pattern is shifted"

[[crossing]]
scheme = "synchroniser"
from = ["u_pulse.core_ready", "u_pulse.set_request", "u_registers.u_transfer_load.ack", "u_registers.u_transfer_load.request", "u_registers.u_transfer_pulse.ack", "u_registers.u_transfer_pulse.request"]
reason = "the settings transfers' requests and acknowledges and the core-ready level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_transfer_pulse.held", "u_registers.u_transfer_load.held"]
reason = "each held settings word stays still from its request until the acknowledge returns"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage stitches the top's own chains after placement and drives scan_out[1:0] from their last flops"
