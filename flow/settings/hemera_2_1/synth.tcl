# Top level synthesis settings, release 2.1 (release 2.0's)

source flow/settings/hemera_2/synth.tcl

# Take the slice from release 2.1's ECO
set synth_block_levels {hemera_slice hemera_slice_2_1}
