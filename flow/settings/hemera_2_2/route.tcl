# Top level global routing, release 2.2

source flow/settings/hemera_2/route.tcl
