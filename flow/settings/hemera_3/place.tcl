# Top level placement, release 3.0

source flow/settings/hemera_2/place.tcl
