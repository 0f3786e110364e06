# Top level pdn settings, release 2.1 (release 2.0's)

source flow/settings/hemera_2/pdn.tcl
