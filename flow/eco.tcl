# Timing and antenna repair on the routed database

source flow/common.tcl
source flow/settings/$level/route.tcl
read_stage droute
set block [ord::get_db_block]

# Let legalization move cells further where a level asks for it
set legalize_options [expr {[info exists route_max_displacement] ? [list -max_displacement $route_max_displacement] : {}}]
read_timing_views
set_dont_use $kit_dont_use
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_layers

# Extract the routed wires and time them at both corners
# Extraction drops the routes' patch wires, so no database is written after it.
proc extract {name} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::kit_platform/IHP_rcx_patterns.rules
    write_spef $::stage_dir/$name.spef
    foreach corner $::kit_corners {
        read_spef -corner $corner $::stage_dir/$name.spef
    }
}
extract before
report_timing_summary $stage_dir/timing_before.rpt
set setup [sta::time_sta_ui [sta::worst_slack_scene [lindex $kit_corners 0] max]]
set hold [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap corner $kit_corners {sta::worst_slack_scene $corner min}]]]
set antenna_nets [check_antennas]

# Count the pins over their capacitance or slew limit, and the signal ports without a buffer
# Sign-off's slow corner takes the extracted capacitance 12% higher, so the limits are checked with that margin
# (set_max_capacitance cannot tighten a Liberty limit, so the extracted parasitics are not scaled, and repair
# takes the margin instead).
proc electrical_misses {} {
    return [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
}
proc unbuffered_ports {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            incr count
            continue
        }
        set master [[[lindex $loads 0] getInst] getMaster]
        if {![string match *buf* [$master getName]]} {
            incr count
        }
    }
    return $count
}
set ports [unbuffered_ports]
set electrical [electrical_misses]
puts [format "eco: before repair, setup %.3f ns, hold %.3f ns, %d antenna nets, %d ports without a buffer, %d pins over a capacitance or slew limit" \
    $setup $hold $antenna_nets $ports $electrical]

# Repair what is left, then route the block again
# A partial route on the routed database failed twice: the detailed router reads the old wires into macro pins and
# ports as diagonal (DRT-1010), and with those nets cleared it left 160,000 violations. The repaired netlist is
# therefore routed afresh, globally and in detail, as the routing stages do.
if {![info exists eco_setup_trigger]} {
    set eco_setup_trigger $eco_setup_margin
    set eco_hold_trigger $eco_hold_margin
}
if {$setup < $eco_setup_trigger || $hold < $eco_hold_trigger || $antenna_nets > 0 || $electrical > 0} {

    with_test_ports_free {repair_design -cap_margin $eco_cap_margin -slew_margin $eco_cap_margin}
    if {$hold < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,swap
    }
    detailed_placement {*}$legalize_options
    check_placement -verbose
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $stage_dir/congestion.rpt
    repair_antennas -ratio_margin $route_antenna_margin -iterations $route_antenna_iterations
    check_placement -verbose
    utl::teeStringBegin
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    set messages [utl::teeStringEnd]
    set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
    if {$violations eq {}} {
        fail "no violation count in the detailed router's output"
    }
    set antenna_nets [check_antennas]
    for {set round 1} {$antenna_nets > 0 && $round <= $route_antenna_rounds} {incr round} {
        repair_antennas -ratio_margin $route_antenna_margin -iterations 1
        utl::teeStringBegin
        detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
        set messages [utl::teeStringEnd]
        set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
        set antenna_nets [check_antennas]
        puts "eco: antenna round $round, $violations violations, $antenna_nets nets with antenna violations"
    }
    puts "eco: $violations routing violations"

    # Write the database before extraction, which drops the routes' patch wires
    write_stage eco
    extract after
    report_timing_summary $stage_dir/timing.rpt
    set setup [sta::time_sta_ui [sta::worst_slack_scene [lindex $kit_corners 0] max]]
    set hold [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap corner $kit_corners {sta::worst_slack_scene $corner min}]]]
    set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
    puts [format "eco: after repair, setup %.3f ns, hold %.3f ns, %d antenna nets, %d ports without a buffer, %d pins over a capacitance or slew limit" \
        $setup $hold $antenna_nets [unbuffered_ports] [electrical_misses]]
} else {
    file copy -force $stage_dir/timing_before.rpt $stage_dir/timing.rpt
    file copy -force build/$level/droute/droute.odb $stage_dir/eco.odb
    puts "eco: nothing to repair"
}
