# Global routing

source flow/common.tcl
source flow/settings/$level/route.tcl
read_stage cts
set block [ord::get_db_block]

# Let legalization move cells further where a level asks for it
set legalize_options [expr {[info exists route_max_displacement] ? [list -max_displacement $route_max_displacement] : {}}]
read_timing_views
set_dont_use $kit_dont_use
set ::clock_tree_built 1
read_constraints

# Put a diode beside each pin across a hardened block's edge
# The block's abstract has no antenna figures, so the router cannot see what a net into or out of a block collects.
# A diode goes beside each block input on the net that drives it, and beside each gate that a block output drives.
if {$synth_blackboxes ne {}} {
    set diode_master [[ord::get_db] findMaster $kit_diode]
    set diodes 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $synth_blackboxes} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$term isInputSignal]} {
                set places [list [$term getBBox]]
            } else {
                set places {}
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                        lappend places [[$sink getInst] getBBox]
                    }
                }
            }
            foreach box $places {
                set diode [odb::dbInst_create $block $diode_master boundary_diode_$diodes]
                [$diode findITerm A] connect $net
                $diode setLocation [$box xMin] [$box yMin]
                $diode setPlacementStatus PLACED
                incr diodes
            }
        }
    }
    global_connect
    detailed_placement {*}$legalize_options
    check_placement -verbose
    puts "route: $diodes diodes at the block edges"
}

# Put diodes at the SRAM inputs and input ports, where the level asks for them
if {[info exists route_sram_diodes] && $route_sram_diodes} {
    source flow/diodes.tcl
}

# Route globally with tracks held back on the lower layers
# Crowded Metal2 and Metal3 slow the detailed router most, so those layers keep the largest share free.
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose

# Balance the planned clock tree again on the global routes
# The clock stage balances on estimated wires. Each group root and slice pin is padded again on the routed wires,
# which read close to the extracted ones, towards the latest group and the top's mean less the slice pins' lead.
if {[file exists flow/settings/$level/cts.tcl]} {
    source flow/settings/$level/cts.tcl
}
if {[info exists cts_trunk_buffer]} {
    set clock_parasitics -global_routing
    estimate_parasitics -global_routing

    # Register clock pins below a buffer, through the buffers of the tree
    proc registers_below {inst} {
        set pins {}
        set pending [list [[$inst findITerm X] getNet]]
        while {$pending ne {}} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach term [$net getITerms] {
                set load [$term getInst]
                if {![$term isInputSignal]} {
                    continue
                }
                if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend pending [[$load findITerm X] getNet]
                } elseif {[[$term getMTerm] getName] eq "CLK" && [[$load getMaster] getName] ne $::cts_clock_gate} {
                    lappend pins [get_pins [$load getName]/CLK]
                }
            }
        }
        return $pins
    }

    set groups {}
    foreach inst [$block getInsts] {
        if {[string match clock_root_* [$inst getName]]} {
            dict set groups $inst [registers_below $inst]
        }
    }
    # Registers on the top's data ports, found as in the flat clock report: inputs go straight into registers and
    # outputs come straight from them
    set port_cells [concat \
        [get_fanout -from [get_ports $route_port_inputs] -flat -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $route_port_outputs] -flat -startpoints_only -only_cells]]
    set port_names [lsort -unique [lmap cell $port_cells {get_full_name $cell}]]
    if {$port_names eq {}} {
        fail "no register found on the data ports"
    }

    # A group's pads stop short of the goal where its port registers would pass the ceiling
    # One pad is about 0.1 ns. On ef46ee7 the pad that took the core_row3 group to the goal took the motion port
    # registers on its deepest leaves to 2.006 ns, extracted, against the 2.0 ns that the specification's port budgets
    # allow (flat clock report); a group left one pad early costs skew, which hold repair below covers.
    if {[info exists cts_port_latency]} {
        source flow/port_clock.tcl
    }
    set goal [balance_goal $groups]
    dict for {root pins} $groups {
        set ports {}
        foreach pin $pins {
            if {[get_full_name [get_cells -of_objects $pin]] in $port_names} {
                lappend ports $pin
            }
        }
        pad_until $pins $root A [group_goal $root $goal] route_[$root getName]
        while {$ports ne {} && [latest_arrival $ports] > $route_port_ceiling && [unpad $root A route_]} {
            estimate_parasitics -global_routing
            puts [format "clock: route_%s one pad back, %d port registers at up to %.3f ns, ceiling %.3f ns" \
                [$root getName] [llength $ports] [latest_arrival $ports] $route_port_ceiling]
        }
    }
    set top_pins [concat {*}[dict values $groups]]
    set target [expr {[mean_arrival $top_pins] - $cts_block_lead}]
    foreach inst [$block getInsts] {
        if {![string match block_clock_buffer_* [$inst getName]]} {
            continue
        }
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            set load [$term getInst]
            if {[[$load getMaster] getName] in $synth_blackboxes && [[$term getMTerm] getName] eq $cts_trunk_clock} {
                pad_until [list [get_pins [$load getName]/$cts_trunk_clock]] $inst A $target route_[$inst getName]
            }
        }
    }

    # Aim each SRAM again at the top's registers less its lead
    # An SRAM hangs on a tap above its group's root, so the pads above move its registers and not the SRAM: on
    # ef46ee7 the table's lead grew from 0.5 ns at the clock stage's aim to 0.82 ns extracted, and the top's skew with
    # the SRAM clock pins to 0.895 ns against 0.8 ns. Each SRAM branch is padded back towards the aim.
    set sram_goal [expr {[mean_arrival $top_pins] - $cts_sram_clock_lead}]
    foreach inst [$block getInsts] {
        if {![string match sram_clock_buffer_* [$inst getName]]} {
            continue
        }
        set sram_pins {}
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend sram_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            }
        }
        pad_until $sram_pins $inst A $sram_goal route_[$inst getName]
    }
    puts [format "route: top registers at %.3f ns after the balance" [mean_arrival $top_pins]]

    # Legalize the pads and route every net again
    # The placement estimate goes first, since the routed parasitics of the nets before the pads stopped repair
    # (EST-0104).
    detailed_placement {*}$legalize_options
    estimate_parasitics -placement
    global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
}

# Repair slew, capacitance, setup and hold on the routed parasitics, and route the changed nets again
# Nets that detour round the slices, such as the core reset into the echo strip, outgrow their placed drivers, so
# slew and capacitance are repaired first. Setup is repaired by sizing first, as in the stages before, and then with
# every move for what is left.
# A level that sets route_full_reroute repairs on the first global routes and routes every net again afterwards,
# since the incremental router stopped on an edge usage that had wrapped past zero (GRT-0229, usage 65535) in the
# repair of release 3.0's slice.
estimate_parasitics -global_routing
report_timing_summary $stage_dir/timing_before_repair.rpt
set incremental [expr {![info exists route_full_reroute] || !$route_full_reroute}]
if {$incremental} {
    global_route -start_incremental
}

with_test_ports_free {repair_design -cap_margin $route_cap_margin -slew_margin $route_cap_margin}
repair_timing -setup -setup_margin $route_setup_margin -sequence sizeup,swap
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement {*}$legalize_options
check_placement -verbose
utl::teeStringBegin
if {$incremental} {
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
} else {
    global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
}
set messages [utl::teeStringEnd]

# Repair antennas with diodes on the global routes
# The margin leaves room for the longer wires that detailed routing draws.
repair_antennas_on_marked -ratio_margin $route_antenna_margin -iterations $route_antenna_iterations
check_placement -verbose

# Read the overflow from the router's final congestion table
if {![regexp {Final congestion report.*?\nTotal\s[^\n]*?(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*\n} $messages -> horizontal vertical overflow]} {
    fail "no final congestion table in the global router's output"
}
puts "route: overflow $overflow ($horizontal horizontal, $vertical vertical)"

# Report timing at both corners on the routes
estimate_parasitics -global_routing
report_timing_summary $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    -scenes [lindex $kit_corners 1] > $stage_dir/timing_hold.rpt
if {[info exists place_reset_synchronizers]} {
    source flow/reset_report.tcl
}

write_stage route

# Stop the flow on overflow, which detailed routing cannot clear
if {$overflow > 0} {
    fail "global route left $overflow overflow, see $stage_dir/congestion.rpt"
}
