# Top level synthesis, release 3.0

source flow/settings/hemera/synth.tcl

# Take the slice from release 3.0's own build
set synth_block_levels {hemera_slice hemera_slice_3}

# Map the multipliers to Booth trees
# Each of the scatter pipeline's three multiply stages takes its products whole in release 3.0, and the Booth
# trees of those take 29,000 um2 less than Yosys's own arrays (run record Release 3.0, candidates and goals).
set synth_booth 1
