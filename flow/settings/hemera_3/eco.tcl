# Top level routed repair, release 3.0

source flow/settings/hemera_2/eco.tcl
