# Synthesis options and flop and logic map

# Options of the generic synthesis from the level's settings
proc synth_options {} {
    if {[info exists ::synth_booth] && $::synth_booth} {
        return -booth
    }
    return {}
}

# Selection of the adders that the level's settings give Brent-Kung trees, empty for none
proc brent_kung_adders {} {
    set slow {}
    if {[info exists ::synth_brent_kung_sources]} {
        foreach pattern $::synth_brent_kung_sources {
            lappend slow a:src=*$pattern*
            if {[llength $slow] > 1} {
                lappend slow %u
            }
        }
    }
    if {[llength $slow] > 0} {
        return [list t:\$alu {*}$slow %i]
    }
    return {}
}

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
