# Top level synthesis, release 2.2

source flow/settings/hemera_2/synth.tcl

# Take the slice from release 2.2's own build
set synth_block_levels {hemera_slice hemera_slice_2_2}
