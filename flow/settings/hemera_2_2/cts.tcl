# Top level clock tree, release 2.2

source flow/settings/hemera_2/cts.tcl
