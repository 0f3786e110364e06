# Top level macros and pins

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set halo $floorplan_halo
set channel $floorplan_bank_channel
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $table_master] table_width table_height

proc on_grid {value} {
    return [format %.2f $value]
}

# Stack the slices on the east side, slice 0 at the south
set slices [instances_of hemera_slice]
if {[llength $slices] != [llength $outline_slice_origins]} {
    fail "expected [llength $outline_slice_origins] slices, found [llength $slices]"
}
foreach slice $slices origin $outline_slice_origins {
    put_macro $slice {*}$origin R0
}
set slice_x [lindex $outline_slice_origins 0 0]
set slice_top [lindex [inst_box [lindex $slices 0]] 3]

# Put the table at the south end of the bank column, pins up
# It is wider than the spine, so it sits under the column, flush with the column's east side.
set table [macro_instance $table_master u_table*]
put_macro $table [on_grid [expr {$core_x0 + $bank_width - $table_width}]] $core_y0 MX

# Put the banks in a column at the west edge, as two pairs facing a shared channel
# The spare height is split between the gap above the table and the gap between the pairs.
set banks [instances_of $bank_master]
if {[llength $banks] != 4} {
    fail "expected 4 scatterer banks, found [llength $banks]"
}
set spare [expr {$core_y1 - $core_y0 - $table_height - 4 * $bank_height - 2 * $channel}]
if {$spare < 4 * $halo} {
    fail "the bank column is [format %.1f [expr {-$spare}]] um too tall for the core"
}
set gap [expr {$spare / 2}]
set pair_y [list [expr {$core_y0 + $table_height + $gap}] [expr {$core_y1 - 2 * $bank_height - $channel}]]
set channels {}
foreach {lower upper} $banks y $pair_y {
    set y [on_grid $y]
    put_macro $lower $core_x0 $y MX
    set channel_low [expr {$y + $bank_height}]
    put_macro $upper $core_x0 [on_grid [expr {$channel_low + $channel}]] R0
    lappend channels [list $channel_low [expr {$channel_low + $channel}]]
}

# Put the load and motion pins at the mouths of the bank channels
# The west groups take the channels in order from the south, and may spread over the halos beside them.
foreach {edge patterns} $floorplan_pins span [list {*}$channels {} {}] {
    switch $edge {
        west {
            lassign $span low high
            constrain_pins west [expr {$low - $halo}] [expr {$high + $halo}] $patterns
        }
        east {
            constrain_pins east $core_y0 $slice_top $patterns
        }
        south {
            constrain_pins south [expr {$core_x0 + $bank_width + $halo}] $slice_x $patterns
        }
    }
}
place_level_pins
