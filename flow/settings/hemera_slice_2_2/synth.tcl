# Range slice synthesis, release 2.2

source flow/settings/hemera_slice_2/synth.tcl
