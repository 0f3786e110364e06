# Range slice global routing, release 2.2

source flow/settings/hemera_slice_2/route.tcl
