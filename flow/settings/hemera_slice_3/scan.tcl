# Range slice scan chains, release 3.0

source flow/settings/hemera_slice_2/scan.tcl
