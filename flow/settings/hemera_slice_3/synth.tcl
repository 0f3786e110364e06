# Range slice synthesis, release 3.0

source flow/settings/hemera_slice/synth.tcl
