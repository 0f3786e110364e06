# Top level power grid, release 3.0

source flow/settings/hemera_2/pdn.tcl
