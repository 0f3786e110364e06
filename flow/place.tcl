# Placement

source flow/common.tcl
read_stage pdn
read_timing_views
set_dont_use $kit_dont_use
read_constraints
set_routing_layers -signal $place_min_layer-$place_max_layer
set_global_routing_layer_adjustment $place_min_layer-$place_max_layer $place_layer_adjustment

# Check that every endpoint is constrained
check_constraints

# Place globally, timing and routability driven
global_placement -density $place_density {*}$place_global_options

# Repair slew, capacitance and fanout on the placed nets
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Report timing at both corners
estimate_parasitics -placement
report_timing_summary $stage_dir/timing.rpt

write_stage place
