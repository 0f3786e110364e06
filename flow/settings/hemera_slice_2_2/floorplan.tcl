# Range slice floorplan, release 2.2

source flow/settings/hemera_slice_2/floorplan.tcl
