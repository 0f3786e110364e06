# Range slice scan chains

# Chains by port index and clock
# Each instance has one chain for each clock, so no chain needs a lockup latch.
set scan_chains {0 clk 1 ring_clk}

# First stages of the synchronizers, by register name
set scan_first_stage_pattern {\.meta\M|(release|sample)_stages\\?\[0\\?\]}
