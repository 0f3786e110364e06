# Range slice power grid, release 2.2

source flow/settings/hemera_slice_2/pdn.tcl
