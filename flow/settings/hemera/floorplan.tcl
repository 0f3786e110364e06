# Top level floorplan

set floorplan_halo 20.0
set floorplan_bank_channel 60.0
set floorplan_pin_layers {Metal3 Metal2}

# Pins by interface and edge
# The south group sits where the spine meets slice 0, the east group beside slice 0.
set floorplan_pins {
    west {load_*}
    west {motion_*}
    east {echo_*}
    south {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out* ring_*}
}
