# Top level clock trees, release 3.0

source flow/settings/hemera_2/cts.tcl
