# Faulty copy of a placed database

set ::env(STAGE_DIR) build/$::env(LEVEL)/faulty
source flow/common.tcl
read_db build/$level/place/place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set faulty build/$level/faulty
set expected {}

proc microns {value} {
    return [ord::microns_to_dbu $value]
}

# Turn the lowest SRAM so that its pins face the core edge
set lowest {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        if {$lowest eq {} || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} {
            set lowest $inst
        }
    }
}
set box [$lowest getBBox]
set corner [list [$box xMin] [$box yMin]]
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setLocation {*}$corner
$lowest setPlacementStatus FIRM
puts "plant: [$lowest getName] turned to R0"
lappend expected macros

# Move a cell into that SRAM's halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sg13g2_tiehi"} {
        $inst setLocation [expr {[$box xMax] + [microns 2.0]}] [$box yMin]
        puts "plant: [$inst getName] moved into the halo"
        break
    }
}
lappend expected keep-outs

# Add a plain flop
set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] planted_plain_flop]
$plain setLocation [expr {([$box xMax] + [[$block getDieArea] xMax]) / 2}] [[$block getCoreArea] yMin]
$plain setPlacementStatus PLACED
puts "plant: planted_plain_flop added"
lappend expected scan

# Move a west pin to the east edge, and another pin above the top routing layer
set die [$block getDieArea]
set west_pins [port_names [lindex $floorplan_pins 1]]
set moved [$block findBTerm [lindex $west_pins 0]]
foreach bpin [$moved getBPins] {
    foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
        set low [$pin_box yMin]
        set high [$pin_box yMax]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $moved]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
$bpin setPlacementStatus FIRM
puts "plant: [$moved getName] moved to the east edge"
lappend expected pin-sides

set raised [$block findBTerm [lindex $west_pins 1]]
foreach bpin [$raised getBPins] {
    foreach pin_box [$bpin getBoxes] {
        set corners [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $raised]
odb::dbBox_create $bpin [$tech findLayer TopMetal2] {*}$corners
$bpin setPlacementStatus FIRM
puts "plant: [$raised getName] raised to TopMetal2"
lappend expected layers

# Give an SRAM input register the asynchronous core reset
set wrapper [string range [$lowest getName] 0 [expr {[string last . [$lowest getName]] - 1}]]
foreach inst [$block getInsts] {
    if {[string match "$wrapper.*addr_q*" [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
set reset_pin [$register findITerm RESET_B]
$reset_pin disconnect
$reset_pin connect [[$block findBTerm rst_n] getNet]
puts "plant: [$register getName] reset by rst_n"
lappend expected sram-inputs

# Overstate the cell area that the floorplan was sized for
set sized [odb::dbDoubleProperty_find $block floorplan_cell_area]
$sized setValue [expr {[$sized getValue] * 1.5}]
puts "plant: sized cell area raised by half"
lappend expected utilization

# Put a wide TopMetal2 line beside a wide one of the grid, and widen a slice channel
if {$level eq "hemera"} {
    set slice [lindex [instances_of hemera_slice] 1]
    set location [$slice getLocation]
    $slice setPlacementStatus PLACED
    $slice setLocation [lindex $location 0] [expr {[lindex $location 1] - [microns 20.0]}]
    $slice setPlacementStatus FIRM
    puts "plant: [$slice getName] moved 20 um south"
    lappend expected stack

    set vdd [$block findNet VDD]
    set found {}
    foreach swire [$vdd getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"
                && [$wire yMax] - [$wire yMin] > [microns 5.0] && [$wire xMax] - [$wire xMin] > [microns 100.0]} {
                set found $wire
                break
            }
        }
        if {$found ne {}} {
            break
        }
    }
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] [$found xMin] [expr {[$found yMax] + [microns 3.0]}] \
        [expr {[$found xMin] + [microns 80.0]}] [expr {[$found yMax] + [microns 9.0]}] STRIPE
    puts "plant: TopMetal2 line 3 um above a strap"
    lappend expected topmetal2
}

write_db $faulty/place.odb
set list [open $faulty/expected w]
puts $list $expected
close $list
