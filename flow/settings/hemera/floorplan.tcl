# Top level floorplan

set floorplan_halo 20.0
# The bank pairs face a 150 um channel, not the plan's 60 um. Every bank pin, the motion pins and the SRAM input
# delay cells use it, and at 60 um the top's first global route overflowed by 453 there and legalization failed.
set floorplan_bank_channel 150.0
set floorplan_pin_layers {Metal3 Metal2}

# Pins by interface and edge
# The south group sits where the spine meets slice 0, the east group beside slice 0.
set floorplan_pins {
    west {load_*}
    west {motion_*}
    east {echo_*}
    south {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out* ring_*}
}
