# Range slice routing, release 3.0

source flow/settings/hemera_slice_2/route.tcl
