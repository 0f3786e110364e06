# Floorplan and scan check

set ::env(STAGE_DIR) build/$::env(LEVEL)/check
source flow/common.tcl
set database_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
} else {
    set database build/$level/$database_stage/$database_stage.odb
}
puts "check_floorplan: $level from $database"
read_db $database
read_timing_views slow
source flow/settings/hemera/outline.tcl
set block [ord::get_db_block]

# Targets that the floorplan is held to
# Utilization is the flat figure of the plan, checked on the netlist that the floorplan was sized for, within one
# point. Repair buffers come later and are reported beside it.
set target_utilization 0.52
set utilization_tolerance 0.01
set required_top_layer [dict get {hemera_slice Metal5 hemera TopMetal1} $kind]
set required_supply_layer [dict get {hemera_slice TopMetal1 hemera TopMetal2} $kind]
set retained_srams [dict get {hemera_slice {u_taps*} hemera {u_bank* u_table*}} $kind]
set allowed_orientations {R0 MX MY R180}

set passed 0
set failed 0
proc verdict {name faults detail} {
    if {$faults == 0} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $faults fault(s), $detail"
        incr ::failed
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc is_sram {inst} {
    return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc area_figures {block} {
    set cells 0.0
    set macros 0.0
    set srams 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
            if {[is_sram $inst]} {
                set srams [expr {$srams + [master_area $master]}]
            }
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    set core [box_um [$block getCoreArea]]
    lassign $core x0 y0 x1 y1
    return [dict create cells $cells macros $macros srams $srams core [expr {($x1 - $x0) * ($y1 - $y0)}] \
        sized [odb::dbDoubleProperty_find $block floorplan_cell_area]]
}

# Check the flat utilization
set own [area_figures $block]
set sized [[dict get $own sized] getValue]
if {$kind eq "hemera"} {
    set slice_database [odb::dbDatabase_create]
    odb::read_db $slice_database [file dirname [block_folder hemera_slice]]/place/place.odb
    set slice [area_figures [[$slice_database getChip] getBlock]]
    set slice_sized [[dict get $slice sized] getValue]
    set slices [llength [instances_of hemera_slice]]
    set flat [expr {($sized + [dict get $own srams] + $slices * ($slice_sized + [dict get $slice srams]))
        / [dict get $own core]}]
    set placed [expr {([dict get $own cells] + [dict get $own srams]
        + $slices * ([dict get $slice cells] + [dict get $slice srams])) / [dict get $own core]}]
} else {
    set flat [expr {($sized + [dict get $own srams]) / [dict get $own core]}]
    set placed [expr {([dict get $own cells] + [dict get $own srams]) / [dict get $own core]}]
}
set faults [expr {abs($flat - $target_utilization) > $utilization_tolerance}]
verdict utilization $faults [format "%.2f%% as sized (target %.0f%% within %.0f point), %.2f%% as placed" \
    [expr {100 * $flat}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] \
    [expr {100 * $placed}]]

# Check the keep-outs around every macro
# No cell may stand in a macro's halo, except on the sides where the macro meets the core edge.
set keepouts {}
set margin [expr {$floorplan_halo - 0.5}]
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend keepouts [list [$inst getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]
    }
}
set faults 0
set cells 0
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        continue
    }
    incr cells
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        lassign $keepout name area
        if {[overlaps $box $area]} {
            puts "  [$inst getName] stands in the keep-out of $name"
            incr faults
        }
    }
}
verdict keep-outs $faults "$cells cells outside [llength $keepouts] macro halos of [format %.1f $floorplan_halo] um"

# Check the pin sides per interface
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
proc pin_edge {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {$x0 <= $die_x0} { lappend edges west }
            if {$x1 >= $die_x1} { lappend edges east }
            if {$y0 <= $die_y0} { lappend edges south }
            if {$y1 >= $die_y1} { lappend edges north }
        }
    }
    return [lsort -unique $edges]
}
set faults 0
set grouped {}
foreach {edge patterns} $floorplan_pins {
    foreach name [port_names $patterns] {
        lappend grouped $name
        set bterm [$block findBTerm $name]
        set found [pin_edge $bterm]
        if {$found ne $edge} {
            puts "  $name is on the [expr {$found eq {} ? {inside} : $found}] edge, not the $edge edge"
            incr faults
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        puts "  [$bterm getName] belongs to no interface group"
        incr faults
    }
}
verdict pin-sides $faults "[llength $grouped] signal pins on the edges of their interfaces"

# Check macro orientations and that SRAM pins face the logic
# An SRAM's pins face the logic when the space in front of its pin edge reaches two halos before the core edge or
# another macro.
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set faults 0
set srams 0
foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    set orientation [$inst getOrient]
    if {$orientation ni $allowed_orientations || (![is_sram $inst] && $orientation ne "R0")} {
        puts "  [$inst getName] has orientation $orientation"
        incr faults
    }
    if {![is_sram $inst]} {
        continue
    }
    incr srams
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lassign [box_um [$iterm getBBox]] - low - high
            lappend pin_y [expr {($low + $high) / 2}]
        }
    }
    set pins_low [expr {[tcl::mathfunc::max {*}$pin_y] < ($y0 + $y1) / 2}]
    if {$pins_low} {
        set front [expr {$y0 - $core_y0}]
        set strip [list $x0 [expr {$y0 - 2 * $floorplan_halo}] $x1 $y0]
    } else {
        set front [expr {$core_y1 - $y1}]
        set strip [list $x0 $y1 $x1 [expr {$y1 + 2 * $floorplan_halo}]]
    }
    set blocked [expr {$front < 2 * $floorplan_halo}]
    foreach other [$block getInsts] {
        if {$other ne $inst && [is_macro $other] && [overlaps $strip [box_um [$other getBBox]]]} {
            set blocked 1
        }
    }
    if {$blocked} {
        puts "  [$inst getName] ($orientation) has its pins [expr {$pins_low ? {down} : {up}}] against an edge or a macro"
        incr faults
    }
}
verdict macros $faults "$srams SRAMs in $allowed_orientations with pins facing the logic, blocks in R0"

# Check the slice stack of the top
# Slice 0 is at the south, the plain channels between slices are 40 um at most, and the echo strip keeps its width.
if {$kind eq "hemera"} {
    set faults 0
    set previous {}
    foreach slice [instances_of hemera_slice] {
        lassign [box_um [$slice getBBox]] x0 y0 x1 y1
        if {$previous ne {}} {
            lassign $previous - - - below
            set channel [expr {$y0 - $below}]
            if {$channel <= 0.0 || $channel > 40.0} {
                puts "  [$slice getName] is [format %.2f $channel] um above the slice below it"
                incr faults
            }
        }
        set strip [expr {$core_x1 - $x1}]
        if {abs($strip - $outline_echo_strip) > $kit_site_width} {
            puts "  [$slice getName] leaves an echo strip of [format %.2f $strip] um"
            incr faults
        }
        set previous [list $x0 $y0 $x1 $y1]
    }
    verdict stack $faults "slices stacked from the south, channels of 40 um at most, [format %.0f $outline_echo_strip] um echo strip"
}

# Check that every flop is a scan flop
# Repair may upsize a scan flop, so any flop with a scan data pin counts, and delay cells are no latches.
set faults 0
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
        incr flops
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            puts "  [$inst getName] is a plain $master"
            incr faults
        }
    } elseif {[string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} {
        puts "  [$inst getName] is a latch $master"
        incr faults
    }
}
verdict scan $faults "$flops flops, every one a scan flop"

# Check the spare cells, where the level plans them
# Each group named spare_<group>_ holds the planned gates and scan flop, its gates and tie cells dont_touch and its
# flop free, every gate input and the flop's data and reset on tie cells. The spare gates and flops are 0.75% to 1.5%
# of the level's cells, and every standard cell lies within the reach of a group's centre, along x plus along y.
if {[info exists place_spare_group]} {
    set planned {}
    foreach {master copies} $place_spare_group {
        dict incr planned $master $copies
    }
    set groups {}
    set spares 0
    set standard {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend standard [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {[regexp {^spare_(\d+)_\d+$} [$inst getName]  -> group]} {
            dict lappend groups $group $inst
            incr spares
        }
    }

    set faults 0
    set centres {}
    dict for {group members} $groups {
        set found {}
        set x 0.0
        set y 0.0
        foreach inst $members {
            set master [[$inst getMaster] getName]
            dict incr found $master
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set x [expr {$x + ($x0 + $x1) / 2 / [llength $members]}]
            set y [expr {$y + ($y0 + $y1) / 2 / [llength $members]}]
            set flop [expr {[$inst findITerm SCD] ne "NULL"}]
            if {$flop == [$inst isDoNotTouch]} {
                puts "  [$inst getName] ($master) is [expr {$flop ? {dont_touch} : {free}}]"
                incr faults
            }
            foreach term [$inst getITerms] {
                set pin [[$term getMTerm] getName]
                if {![$term isInputSignal] || $pin in {CLK SCD SCE}} {
                    continue
                }
                set tied 0
                if {[$term getNet] ne "NULL"} {
                    foreach driver [[$term getNet] getITerms] {
                        set tie [$driver getInst]
                        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]]
                            && [string match spare_* [$tie getName]] && [$tie isDoNotTouch]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    puts "  [$inst getName]/$pin is not on a tie cell of the spares"
                    incr faults
                }
            }
        }
        if {[lsort -stride 2 $found] ne [lsort -stride 2 $planned]} {
            puts "  spare group $group holds $found"
            incr faults
        }
        lappend centres [list $x $y]
    }
    verdict spares $faults \
        "[dict size $groups] groups of $planned, gates and tie cells dont_touch, flops free, inputs tied"

    set share [expr {100.0 * $spares / [llength $standard]}]
    verdict spare-count [expr {$share < 0.75 || $share > 1.5}] \
        [format "%d spare gates and flops, %.2f%% of %d cells (0.75%% to 1.5%%)" $spares $share [llength $standard]]

    set faults 0
    set farthest 0.0
    foreach cell $standard {
        lassign $cell x y
        set nearest [tcl::mathfunc::min 1e9 {*}[lmap centre $centres {
            expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}}]]
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > $place_spare_reach} {
            incr faults
        }
    }
    if {$faults > 0} {
        puts "  $faults cells lie farther than $place_spare_reach um from every spare group"
    }
    verdict spare-reach $faults [format "every cell within %.0f um of a spare group, the farthest %.1f um" \
        $place_spare_reach $farthest]
}

# Check the routing layers
set tech [[ord::get_db] getTech]
proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
set faults 0
if {$place_max_layer ne $required_top_layer} {
    puts "  signals are set to route up to $place_max_layer"
    incr faults
}
if {[lsearch -exact $pdn_pin_layers $required_supply_layer] < 0} {
    puts "  supply pins are on $pdn_pin_layers"
    incr faults
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [layer_number $required_top_layer]} {
                puts "  pin [$bterm getName] is on [[$box getTechLayer] getName]"
                incr faults
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != 15} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $required_top_layer]} {
            puts "  net [$net getName] is routed on [$layer getName]"
            incr faults
            break
        }
    }
}
verdict layers $faults "signals up to $required_top_layer, supply pins on $required_supply_layer"

# Check the TopMetal2 spacing of the grid
# Lines wider than 5 um keep 5 um apart where they run side by side for over 50 um.
set faults 0
set lines {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend lines [list [$net getName] [box_um $box]]
            }
        }
    }
}
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] net_a box_a
    lassign $box_a ax0 ay0 ax1 ay1
    set wide_a [expr {min($ax1 - $ax0, $ay1 - $ay0) > 5.0}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $lines $j] net_b box_b
        lassign $box_b bx0 by0 bx1 by1
        if {!$wide_a && min($bx1 - $bx0, $by1 - $by0) <= 5.0} {
            continue
        }
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        if {($run_x > 50.0 && $gap_y > 0.0 && $gap_y < 4.999) || ($run_y > 50.0 && $gap_x > 0.0 && $gap_x < 4.999)} {
            puts "  $net_a $box_a and $net_b $box_b are [format %.2f [expr {max($gap_x, $gap_y)}]] um apart"
            incr faults
        }
    }
}
verdict topmetal2 $faults "$count TopMetal2 shapes, wide lines at least 5 um apart"

# Trace back from a pin to the registers that drive it, through buffers and logic
# The walk stops at registers, ports, macros and tie cells, and returns the registers.
proc driving_registers {iterm} {
    set registers {}
    set pending [list $iterm]
    set seen {}
    while {$pending ne {}} {
        set pending [lassign $pending sink]
        set net [$sink getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[string match sg13g2_*df* $master]} {
                lappend registers $inst
            } elseif {![string match sg13g2_tie* $master] && ![[$inst getMaster] isBlock]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending $input
                    }
                }
            }
        }
    }
    return $registers
}

proc async_reset {register} {
    foreach pin {RESET_B SET_B} {
        set iterm [$register findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                return 1
            }
        }
        if {[[$iterm getNet] getBTerms] ne {}} {
            return 1
        }
    }
    return 0
}

# Check that no SRAM input register has an asynchronous reset, nor one within four stages of a retained SRAM (R8)
# A core reset clears asynchronous flops one by one, anywhere near the edge at which rst_n falls, and can leave a torn
# word behind them. The sampled reset clears the enable registers at the pins no later than the third edge after that
# one. A flop four stages back reaches the pins one edge earlier, so every flop up to four stages back from a memory
# that keeps its contents through a core reset must reset synchronously or not at all. The walk goes back from the
# data pins of the registers at each stage and from their clock pins through the clock gates to the gates' enables.
set sram_inputs {*_ADDR* *_DIN* *_BM* *_MEN *_WEN *_REN}
set retained_depth 4

# Port ready flops that must fall with rst_n, each with its reason
# A torn load handshake loses the beat or leaves its own word undefined, and the word's address comes from the load
# pointer, which resets from the sampled reset. A torn motion handshake starts or withholds a pulse, whose reads
# change no word, and acts on loads only through the load port's ready flop.
set exempt_registers [dict get {
    hemera_slice {}
    hemera {
        u_load.u_port.in_ready* "the load port's ready, which falls with rst_n"
        u_pulse.motion_ready* "the motion port's ready, which falls with rst_n"
    }
} $kind]
set exempted {}
set faults 0
set first_stage 0
set further_stages 0
foreach inst [$block getInsts] {
    if {![is_sram $inst]} {
        continue
    }
    set retained 0
    foreach pattern $retained_srams {
        if {[string match $pattern [$inst getName]]} {
            set retained 1
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![string match *BIST* $pin]} {
            foreach pattern $sram_inputs {
                if {[string match $pattern $pin]} {
                    lappend inputs $iterm
                    break
                }
            }
        }
    }
    set stage {}
    foreach iterm $inputs {
        foreach register [driving_registers $iterm] {
            dict set stage [$register getName] $register
        }
    }
    set depth 1
    set visited $stage
    while {[dict size $stage] > 0} {
        dict for {name register} $stage {
            if {$depth == 1} {
                incr first_stage
            } else {
                incr further_stages
            }
            if {[async_reset $register]} {
                set reason {}
                dict for {pattern text} $exempt_registers {
                    if {$depth > 1 && [string match $pattern $name]} {
                        set reason $text
                    }
                }
                if {$reason ne {}} {
                    dict set exempted $name $reason
                } else {
                    puts "  [$inst getName]: register $name, $depth stage(s) back, has an asynchronous reset"
                    incr faults
                }
            }
        }
        if {!$retained || $depth == $retained_depth} {
            break
        }
        set next {}
        dict for {name register} $stage {
            set sources [driving_registers [$register findITerm D]]
            set clock [$register findITerm CLK]
            if {$clock ne "NULL"} {
                lappend sources {*}[driving_registers $clock]
            }
            foreach source $sources {
                if {![dict exists $visited [$source getName]]} {
                    dict set visited [$source getName] 1
                    dict set next [$source getName] $source
                }
            }
        }
        set stage $next
        incr depth
    }
}
dict for {name reason} $exempted {
    puts "  exempt: $name, $reason"
}
verdict sram-inputs $faults "$first_stage SRAM input registers and $further_stages registers up to $retained_depth stages ahead of retained SRAMs without asynchronous reset, [dict size $exempted] exempt"

# Check the scan chains
# Chains are traced from each scan input through buffers to the scan data pins, flop by flop, and each flop's clock
# is traced back through buffers and clock gates to its port. Only the scan stage and later have chains.
if {$database_stage ne "place"} {
    source flow/settings/$level/scan.tcl

    proc is_buffer {inst} {
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        return [expr {$cell ne {} && [get_property $cell is_buffer]}]
    }

    # Pins and ports that a net reaches through buffers
    proc net_sinks {net} {
        set sinks {}
        set pending [list $net]
        while {$pending ne {}} {
            set pending [lassign $pending net]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {[is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                } else {
                    lappend sinks $term
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend sinks $bterm
                }
            }
        }
        return $sinks
    }

    # Cell that drives a net, through buffers
    proc net_driver {net} {
        while {$net ne "NULL"} {
            set driver {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq {} || ![is_buffer $driver]} {
                return $driver
            }
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
        }
        return {}
    }

    # Port at the root of a flop's clock, through buffers and clock gates
    proc clock_source {inst} {
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            if {[$net getBTerms] ne {}} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq {}} {
                return {}
            } elseif {[$driver findITerm GCLK] ne "NULL"} {
                set net [[$driver findITerm CLK] getNet]
            } elseif {[is_buffer $driver]} {
                foreach term [$driver getITerms] {
                    if {[$term isInputSignal]} {
                        set net [$term getNet]
                    }
                }
            } else {
                return "[[$driver getMaster] getName] [$driver getName]"
            }
        }
        return {}
    }

    proc is_scan_data {sink} {
        return [expr {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SCD"}]
    }

    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            dict set scan_flops [$inst getName] $inst
        }
    }

    # Trace the chains
    set chains {}
    set chain_of {}
    set chain_faults 0
    set domain_faults 0
    set passing 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set sinks [net_sinks [$bterm getNet]]
        if {[llength $sinks] == 1 && [string match *ITerm* $sinks] && [[[$sinks getInst] getMaster] isBlock]} {
            set driver [net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
            if {$driver ne [$sinks getInst]} {
                puts "  scan_out\[$index\] does not come back from [[$sinks getInst] getName], which takes scan_in\[$index\]"
                incr chain_faults
            }
            incr passing
            continue
        }
        set flops {}
        set net [$bterm getNet]
        set end {}
        while {1} {
            set sinks [net_sinks $net]
            set next [lmap sink $sinks {expr {[is_scan_data $sink] ? $sink : [continue]}}]
            foreach sink $sinks {
                if {[string match *ITerm* $sink] && [[[$sink getInst] getMaster] isBlock]
                    && [string match scan_in* [[$sink getMTerm] getName]]} {
                    puts "  chain $index runs into the chain of [[$sink getInst] getName]"
                    incr domain_faults
                }
            }
            if {[llength $next] > 1} {
                set last [expr {$flops eq {} ? "scan_in\[$index\]" : [[lindex $flops end] getName]}]
                puts "  chain $index forks after $last"
                incr chain_faults
            }
            if {$next eq {}} {
                set end [lmap sink $sinks {expr {[string match *BTerm* $sink] ? [$sink getName] : [continue]}}]
                break
            }
            set inst [[lindex $next 0] getInst]
            if {[dict exists $chain_of [$inst getName]]} {
                puts "  chain $index runs into [$inst getName] a second time"
                incr chain_faults
                break
            }
            dict set chain_of [$inst getName] $index
            lappend flops $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        if {"scan_out\[$index\]" ni $end} {
            puts "  chain $index stops after [llength $flops] flops without reaching scan_out\[$index\]"
            incr chain_faults
        }
        dict set chains $index $flops
    }

    # Check that every scan flop is on a chain and takes scan_en
    set enabled {}
    foreach sink [net_sinks [[$block findBTerm scan_en] getNet]] {
        if {[string match *ITerm* $sink]} {
            dict set enabled [[$sink getInst] getName] [[$sink getMTerm] getName]
        }
    }
    set missing 0
    set disabled 0
    dict for {name inst} $scan_flops {
        if {![dict exists $chain_of $name]} {
            incr missing
        }
        if {![dict exists $enabled $name] || [dict get $enabled $name] ne "SCE"} {
            incr disabled
        }
    }
    if {$missing > 0} {
        puts "  $missing scan flop(s) on no chain"
    }
    if {$disabled > 0} {
        puts "  $disabled scan flop(s) with SCE not on scan_en"
    }
    set lengths [lmap {index flops} $chains {expr {"$index:[llength $flops]"}}]
    verdict chains [expr {$chain_faults + $missing + $disabled}] "[dict size $scan_flops] scan flops on\
        [dict size $chains] chains (chain:length $lengths), SCE on scan_en, $passing scan inputs into blocks"

    # Check that each chain stays in one clock and one instance
    set domains {}
    dict for {index flops} $chains {
        set clocks {}
        foreach inst $flops {
            dict incr clocks [clock_source $inst]
        }
        if {[dict size $clocks] != 1} {
            puts "  chain $index mixes clocks: $clocks"
            incr domain_faults
        }
        set clock [lindex [dict keys $clocks] 0]
        if {$clock ni {clk ring_clk}} {
            puts "  chain $index is clocked through $clock"
            incr domain_faults
        }
        dict lappend domains $clock [llength $flops]
        if {[dict exists $scan_chains $index] && [dict get $scan_chains $index] ne $clock} {
            puts "  chain $index runs on $clock, not [dict get $scan_chains $index]"
            incr domain_faults
        }
    }
    set summary [join [lmap {clock lengths} $domains {expr {"$clock $lengths"}}] {, }]
    verdict chain-domains $domain_faults "each chain in one clock of $level ($summary)"

    # Check that the chains of one clock differ by one flop at most
    set faults 0
    dict for {clock lengths} $domains {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {$spread > 1} {
            puts "  chains on $clock have lengths $lengths"
            incr faults
        }
    }
    verdict chain-balance $faults "chains of each clock within one flop of each other"

    # Check that each synchronizer first stage feeds only its second stage and ends no chain
    set faults 0
    set first_stages 0
    dict for {name inst} $scan_flops {
        if {![regexp $scan_first_stage_pattern $name]} {
            continue
        }
        incr first_stages
        set pins {}
        foreach sink [net_sinks [[$inst findITerm Q] getNet]] {
            if {[string match *BTerm* $sink]} {
                lappend pins [$sink getName]
            } else {
                lappend pins [list [[$sink getInst] getName] [[$sink getMTerm] getName]]
            }
        }
        set second [lindex $pins 0 0]
        if {[lsort $pins] ne [lsort [list [list $second D] [list $second SCD]]]} {
            puts "  first stage $name feeds [join $pins {, }]"
            incr faults
        }
    }
    verdict chain-syncs $faults \
        "$first_stages synchronizer first stages feed only their second stages, on the chain too"
} else {
    puts "chains: none before the scan stage, not checked"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
