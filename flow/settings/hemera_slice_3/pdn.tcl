# Range slice power grid, release 3.0

source flow/settings/hemera_slice_2/pdn.tcl
