# Timing, electrical and antenna repair on the routed database, routed incrementally
#
# The repaired cells are legalized with every other cell locked, only the nets whose pins changed or moved lose their
# wires, and the global and detailed routers route just those nets. Every other wire, the clock tree's among them,
# stays as detailed routing left it.

source flow/common.tcl
source flow/settings/$level/route.tcl
if {[file exists flow/settings/$level/eco.tcl]} {
    source flow/settings/$level/eco.tcl
}
source flow/antenna_margin.tcl
source flow/clock_leaves.tcl
read_stage droute
set block [ord::get_db_block]
antenna_ratios_tighten
read_timing_views
set_dont_use $kit_dont_use
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_layers

# Extract a routed database in a session of its own, and scale the result to each corner
# Extraction rewrites the database's wires (it drops the routes' patch wires), and this session routes the same
# database again. An earlier form of this stage extracted here and then routed the changed nets: the detailed router
# read the rewritten wires as diagonal (DRT-1010). The kit's extraction rules are nominal; sign-off takes the
# capacitance 12% higher at the slow corner and 12% lower at the fast corner, and so does this stage.
array set spef_scale {slow 1.12 fast 0.88}
proc extract {db name} {
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $::stage_dir/$name.spef
    if {[catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/extract.tcl \
            >$::stage_dir/extract_$name.log 2>@1} message]} {
        fail "extraction of $db failed, see $::stage_dir/extract_$name.log: $message"
    }
    foreach corner $::kit_corners {
        exec python3 flow/scale_spef.py $::stage_dir/$name.spef $::stage_dir/${name}_$corner.spef \
            $::spef_scale($corner) >@stdout 2>@1
        read_spef -corner $corner $::stage_dir/${name}_$corner.spef
        file delete $::stage_dir/${name}_$corner.spef
    }
}

# Worst setup slack at the slow corner and worst hold slack at any corner, in ns
proc worst_slacks {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [lindex $::kit_corners 0] max]]
    set hold [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap corner $::kit_corners {sta::worst_slack_scene $corner min}]]]
    return [list $setup $hold]
}

# Pins over their capacitance, slew or fanout limit, by the report, with the held test inputs free as sign-off's
# electrical check sees them
# The report is read, since sta::max_fanout_violation_count crashed here (signal 11 in CheckFanouts::check).
proc electrical_report {checks} {
    sta::redirect_string_begin
    with_test_ports_free {report_check_types {*}$checks -violators -max_count 100000}
    return [sta::redirect_string_end]
}
proc electrical_misses {} {
    set count 0
    foreach line [split [electrical_report {-max_capacitance -max_slew -max_fanout}] "\n"] {
        if {[string match *VIOLATED* $line]} {
            incr count
        }
    }
    return $count
}

# Driver pins still over their capacitance limit by the report, as a list of {pin limit capacitance}
proc capacitance_violators {} {
    set found {}
    foreach line [split [electrical_report -max_capacitance] "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit cap slack]} {
            lappend found [list $pin $limit $cap]
        } elseif {[string match *VIOLATED* $line]} {
            fail "unparsed capacitance report line: $line"
        }
    }
    return $found
}

# Signal ports whose net does not end on a single buffer or delay cell
proc unbuffered_ports {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        # Antenna diodes beside the port count neither as loads nor as buffers
        set loads [lmap term [$net getITerms] {
            expr {[[[$term getInst] getMaster] getName] eq $::kit_diode ? [continue] : $term}
        }]
        if {[llength $loads] != 1} {
            incr count
            continue
        }
        set master [[[lindex $loads 0] getInst] getMaster]
        if {![regexp {buf|dlygate} [$master getName]]} {
            incr count
        }
    }
    return $count
}

# Record each cell's place and master, and each net's pins
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $states
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        dict set pins [$net getName] \
            [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    }
    return $pins
}

# Signal and clock nets named in the detailed router's report of the violations that it left
# Release 2.0's top left detailed routing with one short between a signal net and VSS on Metal5, which two antenna
# rounds of routing did not clear, since the router works again only on the nets that changed.
proc leftover_violation_nets {} {
    global block level
    set report build/$level/droute/drc.rpt
    if {![file exists $report]} {
        fail "no violation report $report from detailed routing"
    }
    set names {}
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $name ni $names} {
                    lappend names $name
                }
            }
        }
    }
    close $stream
    return $names
}

# Signal nets whose extracted parasitics reach only part of their pins
# On the first routed top of release 2.2 the extractor left one spare tie net's branch to an inverter input apart
# from the rest of its network, and sign-off's parasitics check failed on it, while the router's own checks passed.
proc partial_parasitic_nets {} {
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set lines [split [utl::teeStringEnd] "\n"]
    set start [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
    if {$start < 0} {
        fail "no count of partly annotated drivers in report_parasitic_annotation"
    }
    set found {}
    set name {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^ (\S+)$} $line -> driver]} {
            if {[string first / $driver] >= 0} {
                set name [get_full_name [get_nets -of_objects [get_pins $driver]]]
            } else {
                set name [get_full_name [get_nets -of_objects [get_ports $driver]]]
            }
            dict set found $name {}
        } elseif {[regexp {^  (\S+)$} $line -> load] && $name ne {}} {
            dict lappend found $name $load
        } else {
            break
        }
    }
    return $found
}

# Move the loads that a tie net's extraction left apart to the nearest other net of a tie cell of the same kind
# Routing such a net anew gave the same wires and the same split network, so the loads change nets instead, on a
# tie with room under the spare groups' tie fanout. Spare cells are kept from repair, so the hold is lifted for the
# move alone.
proc move_tie_loads {name loads dirty_name} {
    upvar $dirty_name dirty
    global block
    set net [$block findNet $name]
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set master [[$driver getInst] getMaster]
    set limit [expr {[info exists ::place_spare_tie_fanout] ? $::place_spare_tie_fanout : 8}]
    set moved 0
    foreach load $loads {
        set parts [split $load /]
        set inst [$block findInst [join [lrange $parts 0 end-1] /]]
        set iterm [$inst findITerm [lindex $parts end]]
        lassign [$inst getLocation] x y
        set nearest {}
        foreach candidate [$block getNets] {
            if {$candidate eq $net || [$candidate getSigType] ne "SIGNAL"} {
                continue
            }
            set other [clock_net_driver $candidate]
            if {$other eq "NULL" || [[$other getInst] getMaster] ne $master
                    || [llength [$candidate getITerms]] > $limit} {
                continue
            }
            lassign [[$other getInst] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $candidate]
            }
        }
        if {$nearest eq {}} {
            puts "eco: $load on $name has no other [$master getName] net with room"
            continue
        }
        set target [lindex $nearest 1]
        set kept [list [$inst isDoNotTouch] [$net isDoNotTouch] [$target isDoNotTouch]]
        foreach object [list $inst $net $target] {
            $object setDoNotTouch 0
        }
        $iterm disconnect
        $iterm connect $target
        foreach object [list $inst $net $target] hold $kept {
            $object setDoNotTouch $hold
        }
        dict set dirty [$target getName] 1
        puts "eco: $load moved from $name to [$target getName], only partly extracted"
        incr moved
    }
    return $moved
}

# Output hold against the registers' mean clock arrival, for a level that sets eco_mean_output_hold
# This stage times func mode, whose output budgets count from the edge at the clock pin, and sign-off's shift mode
# counts the same budgets from the registers' mean clock arrival. Release 2.0's top clocks its port registers ahead of
# that mean, and one extracted build missed output hold in shift mode at the fast corner by 5 ps (echo_data[4]) while
# this stage read none. Each listed output port gets that minimum budget too, after the first extraction, and a port
# that misses it gets one small delay cell ahead of its output buffer. repair_timing's hold repair takes one cell for
# the whole design, the kit's largest delay cell (about 0.5 ns at the slow corner), and on those ports it missed
# output setup at the slow corner by 22 ps when tried.
proc mean_output_hold_budgets {} {
    dict for {clock ports} $::eco_mean_output_hold {
        set reference [at_mean_arrival $clock]
        set_output_delay {*}$reference -min 0.0 -add_delay [get_ports $ports]
        puts "eco: output hold of [llength [get_ports $ports]] ports also counted from\
            [get_full_name [lindex $reference end]]"
    }
}
# Listed output ports under the hold margin, each as {port, its output buffer's input pin, hold slack in ns}
proc port_hold_misses {} {
    set misses {}
    dict for {clock ports} $::eco_mean_output_hold {
        foreach port [get_ports $ports] {
            set name [get_full_name $port]
            # A port's net carries the port's name
            set net [get_nets -quiet $name]
            if {[llength $net] != 1} {
                fail "no net named after output port $name"
            }
            set drivers [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                fail "output port $name has [llength $drivers] driver pins"
            }
            set input [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
            if {[llength $input] != 1} {
                fail "output port $name is not driven by a buffer"
            }
            set slack [get_property $input slack_min]
            if {$slack < $::eco_hold_margin} {
                lappend misses [list $name $input $slack]
            }
        }
    }
    return $misses
}
proc port_hold_delays {round} {
    global eco_port_hold_cell
    set added 0
    foreach miss [port_hold_misses] {
        lassign $miss name input slack
        incr added
        lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
        insert_buffer -buffer_cell $eco_port_hold_cell -load_pins $input \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_port_hold_${round}_$added -net_name eco_port_hold_net_${round}_$added
        puts [format "eco: %s at %.3f ns of hold, %s eco_port_hold_%d_%d ahead of %s" \
            $name $slack $eco_port_hold_cell $round $added [get_full_name $input]]
    }
}

# One round of repair on the extracted parasitics, with legalization and routing of the changed nets
# Repair's own buffering estimates the new wires without their detours, and a net that the router took round a
# macro can stay over its limit. Such a driver gets one buffer halfway to its loads' centre.
set eco_dont_use {sg13g2_buf_1 sg13g2_buf_2}
proc repair_round {round setup hold} {
    global block kit_buffer stage_dir eco_cap_margin eco_hold_margin eco_setup_margin eco_dont_use
    global route_antenna_rounds route_antenna_margin
    set cells_before [cell_states]
    set nets_before [net_pins]

    # Repair here has no wire estimate for the nets that it makes (EST-0027), so it took the smallest buffers for
    # long nets: one sg13g2_buf_1 that it put on scan_en drove 302 fF with 1.9 ns of slew. It gets none of them.
    global_route -start_incremental
    if {[info exists ::eco_clock_leaf_fanout]} {
        clock_registers_to_leaves $::eco_clock_leaf_fanout
    }
    set_dont_use $eco_dont_use
    if {[info exists ::eco_design_dont_use]} {
        set_dont_use $::eco_design_dont_use
    }
    with_test_ports_free {repair_design -cap_margin $eco_cap_margin -slew_margin $eco_cap_margin}
    if {[info exists ::eco_design_dont_use]} {
        unset_dont_use $::eco_design_dont_use
    }
    set split 0
    foreach violator [capacitance_violators] {
        lassign $violator pin_name limit cap
        if {[catch {get_pins $pin_name} pin] || [llength $pin] != 1} {
            puts "eco: $pin_name over its capacitance limit is not a cell pin, left to the report"
            continue
        }
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found driver_x driver_y
        set x [ord::dbu_to_microns [expr {($driver_x + $x / [llength $loads]) / 2}]]
        set y [ord::dbu_to_microns [expr {($driver_y + $y / [llength $loads]) / 2}]]
        incr split
        insert_buffer -buffer_cell $kit_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name eco_split_${round}_$split -net_name eco_split_net_${round}_$split
        puts [format "eco: %s at %.0f fF against %.0f fF, buffer eco_split_%d_%d at (%.1f, %.1f)" \
            $pin_name [expr {$cap * 1000}] [expr {$limit * 1000}] $round $split $x $y]
    }
    if {[info exists ::eco_mean_output_hold]} {
        port_hold_delays $round
    }
    if {$hold < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,swap
    }

    # Legalize the new and resized cells with every other cell locked
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Clear the wires of every net with a new, moved or resized pin, or with other pins than before
    set cells_after [cell_states]
    set dirty [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set dirty [$net getName] 1
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set dirty $name 1
        }
    }
    dict for {name loads} $::partial_nets {
        if {[move_tie_loads $name $loads dirty] == 0} {
            puts "eco: $name, only partly extracted, is routed again"
        }
        dict set dirty $name 1
    }
    if {$round == 1} {
        foreach name [leftover_violation_nets] {
            puts "eco: $name, named in detailed routing's violations, is routed again"
            dict set dirty $name 1
        }
    }
    set cleared 0
    set clock_nets 0
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_nets
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: round $round, [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added,\
        $split nets split, [dict size $dirty] nets changed ($clock_nets clock nets), $cleared wires cleared"

    # Route the changed nets, globally and then in detail, and repair antennas on them
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    utl::teeStringBegin
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    set messages [utl::teeStringEnd]
    set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
    if {$violations eq {}} {
        fail "no violation count in the detailed router's output"
    }
    set antenna_nets [check_antennas]
    for {set antenna_round 1} {$antenna_nets > 0 && $antenna_round <= $route_antenna_rounds} {incr antenna_round} {
        repair_antennas_on_marked -ratio_margin $route_antenna_margin -iterations 1
        utl::teeStringBegin
        detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
        set messages [utl::teeStringEnd]
        set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
        set antenna_nets [check_antennas]
        puts "eco: antenna round $antenna_round, $violations violations, $antenna_nets nets with antenna violations"
    }
    puts "eco: round $round, $violations routing violations"
    if {$violations > 0} {
        fail "the routed repair of round $round has $violations routing violations"
    }
}

# Measure, and repair in rounds while anything misses
if {![info exists eco_setup_trigger]} {
    set eco_setup_trigger $eco_setup_margin
    set eco_hold_trigger $eco_hold_margin
}
# Rounds of repair, each routed and extracted again, while anything misses
# Repair on the routed top of the second full sign-off left two fanout misses and one capacitance miss of its own new
# buffers after its first round.
if {![info exists eco_rounds]} {
    set eco_rounds 2
}
extract build/$level/droute/droute.odb before
if {[info exists eco_mean_output_hold]} {
    mean_output_hold_budgets
}
report_timing_summary $stage_dir/timing_before.rpt
set round 0
while 1 {
    lassign [worst_slacks] setup hold
    set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
    set electrical [electrical_misses]
    set inner 0
    if {[info exists eco_clock_leaf_fanout]} {
        set inner [llength [clock_inner_registers]]
    }
    puts [format "eco: after round %d, setup %.3f ns, hold %.3f ns, %d antenna nets, %d ports without a buffer, %d pins over a capacitance, slew or fanout limit, %d registers on inner clock nets" \
        $round $setup $hold $antenna_nets [unbuffered_ports] $electrical $inner]
    set partial_nets [partial_parasitic_nets]
    if {[dict size $partial_nets] > 0} {
        puts "eco: [dict size $partial_nets] nets only partly extracted: [join [dict keys $partial_nets] {, }]"
    }
    set leftover [expr {$round == 0 ? [llength [leftover_violation_nets]] : 0}]
    if {$leftover > 0} {
        puts "eco: $leftover nets named in detailed routing's violations"
    }
    set port_holds 0
    if {[info exists eco_mean_output_hold]} {
        set port_holds [llength [port_hold_misses]]
        puts "eco: $port_holds listed output ports under the hold margin"
    }
    if {!($setup < $eco_setup_trigger || $hold < $eco_hold_trigger || $antenna_nets > 0 || $electrical > 0
            || $inner > 0 || $leftover > 0 || $port_holds > 0 || [dict size $partial_nets] > 0)} {
        break
    }
    if {$round == $eco_rounds} {
        puts "eco: misses left after $round rounds, for sign-off to report"
        break
    }
    incr round
    repair_round $round $setup $hold
    write_stage_kit_ratios eco
    extract $stage_dir/eco.odb round$round
}
if {$round == 0} {
    file copy -force build/$level/droute/droute.odb $stage_dir/eco.odb
    puts "eco: nothing to repair"
}
report_timing_summary $stage_dir/timing.rpt
if {[info exists place_reset_synchronizers]} {
    source flow/reset_report.tcl
}
