# Range slice clock trees, release 3.0

source flow/settings/hemera_slice_2/cts.tcl
