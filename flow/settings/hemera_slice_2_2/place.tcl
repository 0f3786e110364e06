# Range slice placement, release 2.2

source flow/settings/hemera_slice_2/place.tcl
