# Layout picture

set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage/$stage.odb

# Hide the supply straps and the upper layers, so that cells, macros and pins stay visible
set options {}
foreach {control visible} {
    Nets/Power false
    Nets/Ground false
    Layers/Metal4 false
    Layers/Metal5 false
    Layers/TopMetal1 false
    Layers/TopMetal2 false
    {Misc/Scale bar} true
} {
    lappend options -display_option [list $control $visible]
}

# Save the die, wide enough to read and small enough to commit
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 2.8 {*}$options $::env(IMAGE)
