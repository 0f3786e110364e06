# Flop and logic map

# Map flops and logic to the kit, for delay at the core period
proc map_cells {cell_lib out period} {
    set dont_use {}
    foreach cell $::kit_dont_use {
        lappend dont_use -dont_use $cell
    }
    dfflibmap -liberty $cell_lib {*}$dont_use
    opt

    set constraints [open $out/abc.constr w]
    puts $constraints "set_driving_cell $::kit_buffer"
    puts $constraints "set_load 6.0"
    close $constraints
    setundef -zero
    abc -script flow/abc.script -liberty $cell_lib {*}$dont_use -D [expr {int($period * 1000)}] \
        -constr $out/abc.constr
}
