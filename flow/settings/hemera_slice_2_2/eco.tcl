# Settings of the ECO stage on the routed slice, release 2.2

source flow/settings/hemera_slice_2/eco.tcl
