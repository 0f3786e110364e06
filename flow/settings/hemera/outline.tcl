# Die and slice outline

# Utilization counts every cell and SRAM of the top and its four slices over the top's core.
set outline_utilization 0.52
set outline_aspect 1.4
set outline_slice_count 4
set outline_slice_channel 30.24
set outline_echo_strip 80.0

# The top's margin holds the supply ring, the slice's a row and a few sites.
set outline_core_margin {38.4 37.8}
set outline_slice_margin {4.8 3.78}
