# Range slice routed repair, release 3.0

source flow/settings/hemera_slice_2/eco.tcl
