# Top level place settings, release 2.1 (release 2.0's)

source flow/settings/hemera_2/place.tcl
