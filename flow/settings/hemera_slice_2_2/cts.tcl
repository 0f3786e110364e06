# Range slice clock tree, release 2.2

source flow/settings/hemera_slice_2/cts.tcl
