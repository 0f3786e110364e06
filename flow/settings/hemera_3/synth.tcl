# Top level synthesis, release 3.0

source flow/settings/hemera/synth.tcl
