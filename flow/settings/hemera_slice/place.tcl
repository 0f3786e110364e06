# Range slice placement

set place_density 0.60
set place_global_options {-timing_driven -routability_driven}
set place_min_layer Metal2
set place_max_layer Metal5
set place_layer_adjustment 0.05
