# Range slice floorplan, release 3.0

source flow/settings/hemera_slice_2/floorplan.tcl

# Take release 3.0's outline, derived from its own syntheses
set floorplan_outline build/outline_3/outline.tcl
