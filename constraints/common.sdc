# HEMERA-RTS clocks, variation and crossings common to both levels and modes

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set uncertainty and on-chip variation
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Bound the crossings between the core and ring clocks
# Exception: clk and ring_clk are asynchronous. Every crossing goes through a two-flop synchronizer or is a held word
# qualified by one, so only the path delay matters. The bound of one core period keeps a held word ahead of its
# synchronized request, and hold has no meaning between the two clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the asynchronous resets
# Exception: rst_n and ring_rst_n are asserted asynchronously and released through synchronizers in every instance,
# so they have no clock of their own. Each gets its domain's clock only so that the sampling flops have a launch, and
# the bound keeps the spread within one core period.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 10.0 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
