# Range slice scan chains, release 2.2

source flow/settings/hemera_slice_2/scan.tcl
