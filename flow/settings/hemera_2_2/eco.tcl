# Settings of the ECO stage on the routed top, release 2.2

source flow/settings/hemera_2/eco.tcl
