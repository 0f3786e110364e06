# Top level placement, release 2.2

source flow/settings/hemera_2/place.tcl
