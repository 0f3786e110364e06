# Top level floorplan, release 2.2

source flow/settings/hemera_2/floorplan.tcl
