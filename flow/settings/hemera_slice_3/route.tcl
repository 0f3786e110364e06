# Range slice routing, release 3.0

source flow/settings/hemera_slice_2/route.tcl

# Repair on the first global routes and route every net again, in place of incremental routing
set route_full_reroute 1
