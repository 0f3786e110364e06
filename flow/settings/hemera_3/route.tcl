# Top level routing, release 3.0

source flow/settings/hemera_2/route.tcl
