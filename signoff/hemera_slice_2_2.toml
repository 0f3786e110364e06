include = "signoff/hemera_slice.limits.toml"
design = "designs/hemera_slice_2_2.json"

# The routed database by default; -D stage=place runs the checks that need no routing on an earlier stage
[vars]
stage = "final"

[files]
synth = "build/hemera_slice_2_2/synth/netlist.v"
odb = "build/hemera_slice_2_2/$stage/$stage.odb"
gds = "build/hemera_slice_2_2/final/final.gds"

# Release 2.0's power goal, carried over as a ceiling
[[goal]]
figure = "power_mw"
max = 13.01

# Power on the workload's own pulses of 4,096 scatterers, as release 2.0's goal was set
# The workload run appends the sustained case of short pulses, whose lower activity would flatter the figure.
[power]
workload = "test=workload +case_alone"

# The slice alone through its own ports, for slice_ready between end tokens and the ring's reset release
[[extra_bench]]
top = "hemera_slice_tb"
files = ["tests/slice/hemera_slice_tb.sv"]
plusargs = ["+test=steady +slice=1", "+test=stall +slice=3", "+test=reset +slice=2"]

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

# Crossings between the clocks and from the resets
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
from = ["u_convolver.tap_pending", "u_registers.u_transfer.ack", "u_registers.u_transfer.request"]
reason = "the settings transfer's request and acknowledge and the tap-busy level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_transfer.held"]
reason = "the held settings word stays still from the request until its acknowledge returns"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top level to the slice's index"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage stitches the chains after placement and drives scan_out from each chain's last flop"
