# Top level scan chains, release 3.0

source flow/settings/hemera_2/scan.tcl
