# HEMERA-RTS range-slice partition, release 3.0: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Area recovery: no larger than release 2.x's slice (2,090.88 x 540.54 um), with the outline still derived at 52%
# starting utilization of its own core
[[goal]]
figure = "die_area_um2"
max = 1130200
