# ECO cells picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Frame the new cells with a margin
set boxes {}
foreach inst [$block getInsts] {
    if {[string match revision_* [$inst getName]] && ![string match revision_fill_* [$inst getName]]
            || [string match u_registers.u_revision_tie.* [$inst getName]]} {
        lappend boxes [$inst getBBox]
    }
}
if {$boxes eq {}} {
    puts "ERROR: no ECO cell in $::env(IMAGE_DB)"
    exit 1
}
set margin [ord::microns_to_dbu 25]
set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
set area [lmap value [list $x_min $y_min $x_max $y_max] {ord::dbu_to_microns $value}]
puts "image: ECO cells within $area um"

# Highlight the new cells and their nets over the placed cells, with the routing layers hidden
# Selections need the GUI, so this script runs under openroad -gui on an offscreen display and exits at the end.
select -type Inst -name revision_* -highlight 0
select -type Inst -name u_registers.u_revision_tie.* -highlight 0
select -type Net -name revision_* -highlight 1
set options {}
foreach {control visible} {
    Nets/Power false
    Nets/Ground false
    Layers/Metal2 false
    Layers/Metal3 false
    Layers/Metal4 false
    Layers/Metal5 false
    Layers/TopMetal1 false
    Layers/TopMetal2 false
    {Misc/Scale bar} true
} {
    lappend options -display_option [list $control $visible]
}
save_image -area $area -resolution 0.4 {*}$options $::env(IMAGE)
exit
