# Range slice global routing

set route_min_layer Metal2
set route_max_layer Metal5

# Share of each layer's tracks held back from the global router
set route_layer_adjustments {
    Metal2 0.65
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}

# Margins of timing repair on the routes, in ns
set route_setup_margin 0.0
set route_hold_margin 0.03

# Worst setup slack at the slow corner on the global routes that detailed routing starts from, in ns
set route_detail_min_slack -0.1
