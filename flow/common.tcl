# Shared steps of the OpenROAD stages

source flow/kit.tcl
set level $::env(LEVEL)

# Module of the level, which names its constraints and arrangement in every release
set kind [regsub {_(2(_[12])?|3)$} $level {}]

# Settings of the level
foreach stage {synth floorplan pdn place} {
    source flow/settings/$level/$stage.tcl
}
set stage_dir $::env(STAGE_DIR)

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# Folder of a hardened block's views
# A level may take a block from another release's build (synth_block_levels, block to level).
proc block_folder {block} {
    if {[info exists ::synth_block_levels] && [dict exists $::synth_block_levels $block]} {
        return build/[dict get $::synth_block_levels $block]/abstract
    }
    return build/$block/abstract
}

# Timing view of a hardened block at one corner
proc block_view {block corner} {
    return [block_folder $block]/${block}_$corner.lib
}

# Read the technology, cell and macro abstracts
proc read_abstracts {} {
    read_lef $::kit_tech_lef
    read_lef $::kit_cell_lef
    foreach macro $::synth_macros {
        read_lef [kit_sram_lef $macro]
    }
    foreach block $::synth_blackboxes {
        read_lef [block_folder $block]/$block.lef
    }
}

# Read the timing views of every corner
proc read_timing_views {{corners {}}} {
    if {$corners eq {}} {
        set corners $::kit_corners
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $::kit_cell_lib($corner)
        foreach macro $::synth_macros {
            read_liberty -corner $corner [kit_sram_lib $macro $corner]
        }
        foreach block $::synth_blackboxes {
            read_liberty -corner $corner [block_view $block $corner]
        }
    }
}

# Read the previous stage's database
proc read_stage {stage} {
    read_db build/$::level/$stage/$stage.odb
}

# Read the level's constraints, failing on any object that matches nothing
proc read_constraints {} {
    set ::hemera_flow 1
    utl::teeStringBegin
    read_sdc constraints/$::kind/func.sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-(0349|0351|0361|0363|0366|0471|0472|0473)\].*$} $messages]
    if {$unmatched > 0} {
        fail "$unmatched constraint(s) in constraints/$::kind/func.sdc match nothing"
    }
    source $::kit_platform/setRC.tcl
}

# Run an electrical repair with the held test inputs free
# The constraints hold test_mode at 0 by case analysis, and buffer_ports and repair_design then leave its net alone,
# while sign-off checks its slew in every mode: the top's routed test_mode net had 3.245 ns against 2.507 ns at the
# slow corner (run record Second full sign-off). Only these repairs see the port free; timing repair still sees it
# held, as sign-off's func mode does.
set held_test_ports {test_mode}
proc with_test_ports_free {body} {
    set ports [get_ports $::held_test_ports]
    unset_case_analysis $ports
    set code [catch {uplevel 1 $body} result options]
    set_case_analysis 0 $ports
    return -options $options $result
}

# Repair antennas, with the marks of the nets that repair must leave lifted for the repair alone
# The reset trees' nets are marked so that repair keeps their buffers (flow/reset_tree.tcl), and a marked net takes
# no new connection: on release 2.2's top a diode on reset_core_net stopped the route stage (ODB-0373). A diode only
# adds a load at a wire's end, and the reset report passes over diodes in a tree. The marks are put back after.
proc repair_antennas_on_marked {args} {
    set marked {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend marked $net
            $net setDoNotTouch 0
        }
    }
    set code [catch {repair_antennas {*}$args} result options]
    foreach net $marked {
        $net setDoNotTouch 1
    }
    return -options $options $result
}

# Write the stage's database
proc write_stage {stage} {
    write_db $::stage_dir/$stage.odb.partial
    file rename -force $::stage_dir/$stage.odb.partial $::stage_dir/$stage.odb
}

# Instances of one master, found by query
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

# The one instance of a master whose name matches a pattern
proc macro_instance {master pattern} {
    set found {}
    foreach inst [instances_of $master] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one $master named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc master_size {master} {
    set master [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Boxes of the macros with their halos, in dbu, where no cell may stand
proc macro_keepouts {} {
    set halo [ord::microns_to_dbu $::floorplan_halo]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return $boxes
}

proc in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Place a macro by its lower left corner and fix it
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [inst_box $inst] $orientation"
}

# Names of the ports that match some patterns
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Keep the ports of some patterns on one stretch of an edge
proc constrain_pins {edge low high patterns} {
    set side [dict get {west left east right north top south bottom} $edge]
    set names [port_names $patterns]
    if {$names eq {}} {
        fail "no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $names -region $side:[format %.2f $low]-[format %.2f $high]
}

# Place the pins with each bus kept together and in order
proc place_level_pins {} {
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
            dict lappend buses $bus [list $bit [$bterm getName]]
        }
    }
    set groups {}
    dict for {bus bits} $buses {
        set names {}
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
        lappend groups -group_pins $names
    }
    lassign $::floorplan_pin_layers horizontal vertical
    place_pins -hor_layers $horizontal -ver_layers $vertical {*}$groups
}

# Fail on a macro that is unplaced, off the grid, rotated, outside the core or over another
proc check_macros {} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [[ord::get_db_block] getCoreArea]
    set macros {}
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            puts "macro $name has orientation [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
    }
    foreach first $macros {
        set box [$first getBBox]
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set other [$second getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                puts "macros [$first getName] and [$second getName] overlap"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        fail "$faults illegal macro placement(s)"
    }
    puts "macros: [llength $macros] placed legally"
}

# Fail on a supply pin left off its net, or a grid that leaves an instance unconnected
# Before placement the cells stand nowhere, so only the grid and the macros are checked.
proc check_supplies {{options {}}} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        fail "$open_pins supply pin(s) unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            fail "check_power_grid on $net: $message"
        }
    }
    puts "supplies: every supply pin connected, VDD and VSS grids complete $options"
}

# Fail on an unconstrained endpoint or an unclocked register
# The chains are not stitched yet, so the open scan inputs of the flops and the scan outputs, which the slices tie
# low, are left out.
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops
    set messages [utl::redirectStringEnd]
    set faults 0
    set open_scan 0
    foreach line [split $messages "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> warning]} {
            set heading $warning
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
        if {$pin ne {} && [get_nets -quiet -of_objects $pin] in {{} NULL}
            && [get_property $pin lib_pin_name] in {SCD SCE}} {
            incr open_scan
            continue
        }
        if {[string match scan_out* $name]} {
            incr open_scan
            continue
        }
        puts "constraints: $heading $name"
        incr faults
    }
    if {$faults > 0} {
        fail "$faults unconstrained endpoint(s), unclocked register(s) or loop(s)"
    }
    puts "constraints: every endpoint constrained, $open_scan open scan pins left out"
}

# Write worst and total negative slack for each corner, and the worst setup paths at the slow corner
proc report_timing_summary {file} {
    set report [open $file w]
    foreach corner $::kit_corners {
        foreach {check path_delay} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $path_delay]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $path_delay]]
            set line [format "%-5s %-6s worst slack %8.3f ns, total negative slack %10.3f ns" \
                $corner $check $worst $total]
            puts $report $line
            puts "timing: $line"
        }
    }
    close $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
        -scenes [lindex $::kit_corners 0] > [file rootname $file]_setup.rpt
}

# Clock arrivals at the slow corner
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Clock buffers and nets placed by the script
proc place_clock_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Insert buffers ahead of an instance's input, each beside it
proc pad_input {inst pin count master label} {
    set input [$inst findITerm $pin]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set net [$input getNet]
        set name clock_pad_${label}_[incr ::pad_count]
        set pad [place_clock_buffer $name $master $x $y]
        $input disconnect
        [$pad findITerm A] connect $net
        set padded [clock_net clknet_pad_${label}_$::pad_count]
        [$pad findITerm X] connect $padded
        $input connect $padded
    }
}
set pad_count 0

# Pad an input until some registers reach a goal
# The wires are estimated from the placement or, once routed globally, from the global routes.
set clock_parasitics -placement
proc pad_until {pins inst input goal label} {
    set pads 0
    while {[mean_arrival $pins] < $goal - $::cts_balance_tolerance && $pads < $::cts_pad_limit} {
        pad_input $inst $input 1 $::cts_pad_buffer $label
        estimate_parasitics $::clock_parasitics
        incr pads
    }
    puts [format "clock: %s at %.3f ns behind %d pads, aimed at %.3f ns" $label [mean_arrival $pins] $pads $goal]
}

# Goal of a balance of clock groups, the latest group's mean, and the goal of one group
# A level that plans its port registers apart gives their groups a goal of their own (flow/port_clock.tcl).
proc balance_goal {members} {
    return [tcl::mathfunc::max {*}[lmap {root pins} $members {mean_arrival $pins}]]
}

proc group_goal {root goal} {
    return $goal
}

# The latest arrival among some pins
proc latest_arrival {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]]
}

# Take back the last pad ahead of an input, if it is one with the given label prefix; 1 when one was taken
proc unpad {inst input prefix} {
    set term [$inst findITerm $input]
    set net [$term getNet]
    set pad {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            set pad [$load getInst]
        }
    }
    if {$pad eq {} || ![string match clock_pad_${prefix}* [$pad getName]]} {
        return 0
    }
    set upstream [[$pad findITerm A] getNet]
    $term disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $term connect $upstream
    return 1
}
