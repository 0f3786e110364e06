# Range slice floorplan

set floorplan_halo 20.0
set floorplan_pin_layers {Metal3 Metal2}

# Pins by interface and edge
set floorplan_pins {
    west {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}
    west {bcast_* slice_ready}
    west {ring_* slice_id*}
    east {echo_*}
}
