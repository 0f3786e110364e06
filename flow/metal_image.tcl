# Pictures of the metal ECO: the two tie nets routed again, and the antenna jumper of net6382
# Selections need the GUI, so this script runs under openroad -gui on an offscreen display and exits at the end.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Area around a list of boxes, with a margin in um
proc framed {boxes margin} {
    set margin [ord::microns_to_dbu $margin]
    set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
    set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
    set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
    set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
    return [lmap value [list $x_min $y_min $x_max $y_max] {ord::dbu_to_microns $value}]
}

# Highlight nets over the layout with the masks that the respin keeps, and any other layers named, hidden
proc picture {nets area image resolution {hidden {}}} {
    gui::clear_highlights -1
    foreach {name group} $nets {
        if {[$::block findNet $name] eq "NULL"} {
            puts "ERROR: no net $name in $::env(IMAGE_DB)"
            exit 1
        }
        select -type Net -name $name -highlight $group
    }
    set options {}
    foreach {control visible} {
        Nets/Power false
        Nets/Ground false
        Layers/Metal5 false
        Layers/TopMetal1 false
        Layers/TopMetal2 false
        {Misc/Scale bar} true
    } {
        lappend options -display_option [list $control $visible]
    }
    foreach layer $hidden {
        lappend options -display_option [list Layers/$layer false]
    }
    save_image -area $area -resolution $resolution {*}$options $image
    puts "image: $image, [join $nets { }] within $area um"
}

# The tie nets, framed with the tie cells and the eight data multiplexers, over the placed cells alone
set boxes {}
foreach inst [$block getInsts] {
    if {[regexp {^(revision_data_\d|u_registers\.u_revision_tie\..*)$} [$inst getName]]} {
        lappend boxes [$inst getBBox]
    }
}
if {[llength $boxes] != 10} {
    puts "ERROR: expected the 2 tie cells and 8 data multiplexers, found [llength $boxes] cells"
    exit 1
}
picture {revision_high 0 revision_low 1} [framed $boxes 10] $::env(IMAGE_TIES) 0.1 {Metal2 Metal3 Metal4}

# The jumper, framed with the two gates of net6382
set boxes [lmap name {_29752_ _29595_} {[$block findInst $name] getBBox}]
picture {net6382 0} [framed $boxes 6] $::env(IMAGE_JUMPER) 0.02
exit
