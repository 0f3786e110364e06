# Top level scan chains, release 2.2

source flow/settings/hemera_2/scan.tcl
