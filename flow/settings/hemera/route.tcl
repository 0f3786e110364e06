# Top level global routing

set route_min_layer Metal2
set route_max_layer TopMetal1
# Clock nets above the leaves run on Metal5 across and TopMetal1 upright, which the clock stage's estimate assumes
set route_clock_layers Metal5-TopMetal1

# Share of each layer's tracks held back from the global router
# The first global route of the top overflowed by 453, 430 of it on Metal5, in the 60 um channels between the bank
# pairs, where every bank pin leaves eastwards. Metal3 and Metal5 are held back less than in the slice to give the
# channels their tracks.
set route_layer_adjustments {
    Metal2 0.65
    Metal3 0.3
    Metal4 0.15
    Metal5 0.0
    TopMetal1 0.15
}

# Legalization range after repair, in um
set route_max_displacement {800 600}

# Margins of slew and capacitance repair on the routes, in percent
# Sign-off's slow corner takes the extracted capacitance 12% higher, and the core reset's long route into the echo
# strip missed its slew limit by 19% there after a repair with 15%.
set route_cap_margin 30

# Margins of timing repair on the routes, in ns
set route_setup_margin 0.05
set route_hold_margin 0.08

# Worst setup slack at the slow corner on the global routes that detailed routing starts from, in ns
# The slice's global routes read 0.33 ns worse than its extracted routes, so the top starts from -0.2 ns.
set route_detail_min_slack -0.2

# Antenna repair on the global routes
set route_antenna_margin 30
set route_antenna_iterations 5
set route_antenna_rounds 2

# Margins that the routed database is repaired to, in ns
# Each repair routes the top again for about half an hour, so it starts only on a real miss.
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_cap_margin 15
set eco_setup_trigger 0.0
set eco_hold_trigger 0.0

# Ceiling of the route-stage clock balance on the data ports' registers, in ns at the slow corner
# The specification's port budgets take these registers at most 2.0 ns after the clock pin. The global routes' late
# arrival read 0.013 ns under the extracted mean on ef46ee7 (top registers 1.933 against 1.946 ns), so the ceiling
# keeps 0.05 ns of that for extraction.
set route_port_inputs {load_valid load_data[*] motion_valid motion_data[*] echo_ready}
set route_port_outputs {load_ready motion_ready echo_valid echo_data[*]}
set route_port_ceiling 1.95
