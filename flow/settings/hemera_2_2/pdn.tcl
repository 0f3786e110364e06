# Top level power grid, release 2.2

source flow/settings/hemera_2/pdn.tcl
