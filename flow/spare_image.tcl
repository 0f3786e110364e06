# Picture of a spare cell ECO: the nets that the mapping changed, framed with the spare cells and the pins that moved
# Selections need the GUI, so this script runs under openroad -gui on an offscreen display and exits at the end.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Changed nets and the cells on the mapping's lines
set source [open $::env(IMAGE_NETS)]
set nets [split [string trim [read $source]] "\n"]
close $source
set source [open $::env(IMAGE_MAPPING)]
set boxes {}
foreach line [split [read $source] "\n"] {
    set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {$fields eq {}} {
        continue
    }
    set name [lindex $fields 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "ERROR: no instance $name in $::env(IMAGE_DB)"
        exit 1
    }
    lappend boxes [$inst getBBox]
}
close $source

# Frame the cells with a margin
set margin [ord::microns_to_dbu 20]
set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
set area [lmap value [list $x_min $y_min $x_max $y_max] {ord::dbu_to_microns $value}]

# Highlight new nets in one colour and existing ones in another over the cells, with every other wire hidden
gui::clear_highlights -1
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
        puts "ERROR: no net $name in $::env(IMAGE_DB)"
        exit 1
    }
    select -type Net -name $name -highlight [expr {[string match eco_* $name] ? 0 : 1}]
}
set options {}
foreach {control visible} {
    Nets/Power false
    Nets/Ground false
    Nets/Signal false
    Nets/Clock false
    Nets/Reset false
    Layers/Metal5 false
    Layers/TopMetal1 false
    Layers/TopMetal2 false
    {Misc/Scale bar} true
} {
    lappend options -display_option [list $control $visible]
}
set resolution [expr {max(0.05, ($x_max - $x_min) / 1000.0 / 1600.0)}]
save_image -area $area -resolution $resolution {*}$options $::env(IMAGE)
puts "image: $::env(IMAGE), [llength $nets] nets within $area um"
exit
