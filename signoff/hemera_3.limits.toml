# HEMERA-RTS top level, release 3.0: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "motion_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "echo_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
against = "pin"

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
against = "pin"

[[goal]]
figure = "bench_pulse_cycles"
max = 4400

[[goal]]
figure = "bench_echo_latency_cycles"
max = 4400

# Area recovery: at most 95% of release 2.x's die (3,258.24 x 2,328.48 um), with the outline still derived at 52%
# starting utilization, which the flat utilization check holds
[[goal]]
figure = "die_area_um2"
max = 7207400
