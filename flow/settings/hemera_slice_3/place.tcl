# Range slice placement, release 3.0

source flow/settings/hemera_slice_2/place.tcl
