# Slice macros and pins

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set halo $floorplan_halo
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set taps_master RM_IHPSG13_1P_64x64_c2_bm_bist
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $taps_master] taps_width taps_height

# Put bank A along the south edge, pins up
put_macro [macro_instance $bank_master u_bank_a*] $core_x0 $core_y0 MX

# Put bank B along the north edge, pins down
put_macro [macro_instance $bank_master u_bank_b*] $core_x0 [expr {$core_y1 - $bank_height}] R0

# Put the taps along the north edge east of bank B, pins down
# The gap between the two is a halo on each side, so no cell sits in a pocket between them.
set taps_x [expr {$core_x0 + $bank_width + 2 * $halo}]
put_macro [macro_instance $taps_master u_taps*] $taps_x [expr {$core_y1 - $taps_height}] R0

# Put the pins on the band between the banks
# The west pins feed the broadcast registers and the accumulator between the banks, the east pins leave from the
# echo registers at the far end of the datapath.
set band_low [expr {$core_y0 + $bank_height + $halo}]
set band_high [expr {$core_y1 - $bank_height - $halo}]
foreach {edge patterns} $floorplan_pins {
    constrain_pins $edge $band_low $band_high $patterns
}
place_level_pins
