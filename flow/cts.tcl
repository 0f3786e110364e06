# Clock tree

source flow/common.tcl
source flow/settings/$level/cts.tcl
read_stage scan
read_timing_views
set_dont_use $kit_dont_use
read_constraints
set_routing_layers -signal $place_min_layer-$place_max_layer
set block [ord::get_db_block]

# Let legalization move cells further where a level asks for it
set legalize_options [expr {[info exists cts_max_displacement] ? [list -max_displacement $cts_max_displacement] : {}}]

# Estimate the clock wires on the layer that the router will give them
if {[info exists cts_clock_wire_layer]} {
    set_wire_rc -clock -layer $cts_clock_wire_layer
}

# Take the SRAM clock pins off the clock net
# The tree builder balances every sink and ignores set_clock_latency on pins, so the SRAMs are left out of the tree
# and hung on an earlier tap once it is built, which gives them their lead over the registers.
set sram_clock_terms {}
foreach inst [instances_of RM_IHPSG13_*] {
    foreach term [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            dict lappend sram_clock_terms [$inst getName] $term
            $term disconnect
        }
    }
}
puts "cts: [llength [concat {*}[dict values $sram_clock_terms]]] SRAM clock pins taken off the tree"

# Take the hardened blocks' clock pins off the clock nets
# Balanced as sinks, a block's pin would be clocked with the top's registers and its own registers a whole block tree
# later, and the tree builder delays the top's registers to match the block's inner latency. Each pin is hung on an
# early tap near it once the tree is built.
set block_clock_terms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $synth_blackboxes} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getName] in {clk ring_clk}} {
            lappend block_clock_terms [list $term [$net getName]]
            $term disconnect
        }
    }
}
puts "cts: [llength $block_clock_terms] block clock pins taken off the tree"

# Build the trees of clk and ring_clk
# The root nets get no non-default rule, because one on them stopped timing repair after the tree (ODB-0445).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Move the root buffers beside their clock pins
# The tree builder puts a root at the middle of its sinks, which left the slice's clock pin with a 0.23 pF wire and
# 0.5 ns of slew delay ahead of the first buffer.
foreach clock_port {clk ring_clk} {
    set pin_box [[$block findBTerm $clock_port] getBBox]
    foreach term [[$block findNet $clock_port] getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] || ![$term isInputSignal]} {
            continue
        }
        $inst setLocation [$pin_box xMin] [$pin_box yMin]
        puts "cts: [$inst getName] moved beside the $clock_port pin"
    }
}

# Propagate the clocks and read the port budgets again
# Placement's ideal latency on the SRAM clock pins is not set again, since the branches below build the lead.
set ::clock_tree_built 1
read_constraints
if {[info exists cts_clock_wire_layer]} {
    set_wire_rc -clock -layer $cts_clock_wire_layer
}
estimate_parasitics -placement

# Clock arrivals at the slow corner
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Buffers of a clock's tree, from the root down to the clock gates
proc tree_buffers_of {root} {
    set buffers {}
    set pending [list [[ord::get_db_block] findNet $root]]
    while {$pending ne {}} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || [[$inst getMaster] getName] ni [concat $::cts_buffers $::cts_root_buffer]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend buffers $inst
                lappend pending $output
            }
        }
    }
    return $buffers
}
set tree_buffers [tree_buffers_of clk]
puts "cts: [llength $tree_buffers] buffers in the clk tree"

# Registers behind one clock gate, found down its subtree
proc gated_clock_pins {gate} {
    set pins {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {$pending ne {}} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$inst getMaster] getName] in [concat $::cts_buffers $::cts_root_buffer]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[[$term getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

# Lift each clock gate to an earlier tap of the tree
# The tree builder leaves the registers behind a clock gate about one gate delay later than the rest, which with the
# SRAMs' lead used up the skew limit. Each gate is moved up its own path from the root to the tap that brings its
# registers closest to the mean of the ungated ones, on a tap that still has room under the fanout limit.
set all_pins [register_clock_pins clk]
foreach gate [instances_of $cts_clock_gate] {
    set gated [gated_clock_pins $gate]
    if {$gated eq {}} {
        continue
    }
    set gated_names [lmap pin $gated {get_full_name $pin}]
    set free {}
    foreach pin $all_pins {
        if {[get_full_name $pin] ni $gated_names} {
            lappend free $pin
        }
    }
    set target [mean_arrival $free]
    set input [$gate findITerm CLK]
    set best [list [$input getNet] [expr {abs([mean_arrival $gated] - $target)}]]
    puts [format "cts: %s gates %d registers at %.3f ns, the others at %.3f ns" [$gate getName] [llength $gated] \
        [mean_arrival $gated] $target]
    set net [$input getNet]
    for {set step 0} {$step < $cts_gate_lift_steps} {incr step} {
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq {} || $driver ni $tree_buffers} {
            break
        }
        set net [[$driver findITerm A] getNet]
        set sinks [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]]
        if {$sinks >= $cts_max_fanout} {
            continue
        }
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set miss [expr {abs([mean_arrival $gated] - $target)}]
        puts [format "cts: %s on %s, its registers at %.3f ns" [$gate getName] [$net getName] [mean_arrival $gated]]
        if {$miss < [lindex $best 1]} {
            set best [list $net $miss]
        }
    }
    $input disconnect
    $input connect [lindex $best 0]
    puts "cts: [$gate getName] left on [[lindex $best 0] getName]"
}
estimate_parasitics -placement

# Registers that feed an SRAM or take its outputs, found through the logic between them
proc neighbour_clock_pins {name registers} {
    set found {}
    set seen [dict create $name 1]
    set pending {}
    foreach term [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"
            && ![string match *CLK [[$term getMTerm] getName]]} {
            lappend pending [list [$term getNet] [expr {[$term isOutputSignal] ? "forward" : "backward"}]]
        }
    }
    for {set index 0} {$index < [llength $pending]} {incr index} {
        lassign [lindex $pending $index] net direction
        foreach term [$net getITerms] {
            set outward [expr {$direction eq "forward" ? [$term isInputSignal] : [$term isOutputSignal]}]
            set inst [$term getInst]
            set cell [$inst getName]
            if {!$outward || [dict exists $seen $cell]} {
                continue
            }
            dict set seen $cell 1
            if {[dict exists $registers $cell]} {
                dict set found $cell [dict get $registers $cell]
                continue
            }
            if {[[$inst getMaster] isBlock] || [dict exists $::ring_registers $cell]} {
                continue
            }
            foreach next [$inst getITerms] {
                set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
                if {$onward && [$next getNet] ne "NULL"} {
                    lappend pending [list [$next getNet] $direction]
                }
            }
        }
    }
    return [dict values $found]
}

# Tree buffers on the way to at least a given share of some registers
# Taps that the registers share keep the common part of the path out of the variation between launch and capture.
proc shared_taps {pins buffers share} {
    set counts {}
    foreach pin $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {1} {
            set driver {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq {} || $driver ni $buffers} {
                break
            }
            dict incr counts $driver
            set net [[$driver findITerm A] getNet]
        }
    }
    set taps {}
    dict for {inst count} $counts {
        if {$count >= $share * [llength $pins]} {
            lappend taps $inst
        }
    }
    return $taps
}

# Hang each SRAM on a branch of its own that leads its registers
# Each branch is a buffer at the SRAM's clock pins, fed from a tap that most of its registers share. Taps are tried
# from the one whose arrival fits best, and the delay of the branch is learnt from each try.
set registers {}
foreach pin [register_clock_pins clk] {
    dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}
set ring_registers {}
foreach pin [register_clock_pins ring_clk] {
    dict set ring_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}
set branch_master [[ord::get_db] findMaster $cts_sram_buffer]
set sram_targets {}
foreach {name terms} $sram_clock_terms {
    set neighbours [neighbour_clock_pins $name $registers]
    set target [expr {[mean_arrival $neighbours] - $cts_sram_clock_lead}]
    dict set sram_targets $name $neighbours
    puts [format "cts: %s has %d registers around it, clock pins aimed at %.3f ns" $name [llength $neighbours] \
        $target]
    set buffer [odb::dbInst_create $block $branch_master sram_clock_buffer_[string map {. _} $name]]
    set branch [odb::dbNet_create $block sram_clock_[string map {. _} $name]]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach term $terms {
        $term connect $branch
        set box [$term getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $terms]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $terms]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set taps [shared_taps $neighbours $tree_buffers $cts_sram_tap_share]
    if {$taps eq {}} {
        fail "no tap of the clk tree serves the registers around $name"
    }
    set pin [get_pins $name/[[[lindex $terms 0] getMTerm] getName]]
    set branch_delay 0.15
    set tried {}
    set best {}
    for {set try 0} {$try < $cts_sram_tries} {incr try} {
        set tap {}
        set fit 1e9
        foreach inst $taps {
            if {$inst in $tried} {
                continue
            }
            set miss [expr {abs([late_arrival [get_pins [$inst getName]/X]] + $branch_delay - $target)}]
            if {$miss < $fit} {
                set fit $miss
                set tap $inst
            }
        }
        if {$tap eq {}} {
            break
        }
        lappend tried $tap
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [[$tap findITerm X] getNet]
        estimate_parasitics -placement
        set tap_arrival [late_arrival [get_pins [$tap getName]/X]]
        set arrival [late_arrival $pin]
        set branch_delay [expr {$arrival - $tap_arrival}]
        set miss [expr {abs($arrival - $target)}]
        puts [format "cts: %s on %s, %.3f ns (tap %.3f ns)" $name [$tap getName] $arrival $tap_arrival]
        if {$best eq {} || $miss < [lindex $best 1]} {
            set best [list $tap $miss]
        }
        if {$miss <= $cts_sram_lead_tolerance} {
            break
        }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[[lindex $best 0] findITerm X] getNet]
}

# Hang each block clock pin on the earliest tap near it
# The tap is the tree buffer with the earliest arrival within a radius of the pin that has room under the fanout
# limit, and a buffer at the pin drives the branch.
set block_taps {}
if {$block_clock_terms ne {}} {
    set block_branch_master [[ord::get_db] findMaster $cts_block_buffer]
}
foreach entry $block_clock_terms {
    lassign $entry term clock
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set nearest {}
    foreach inst [tree_buffers_of $clock] {
        set output [[$inst findITerm X] getNet]
        set sinks [llength [lmap load [$output getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
        if {$sinks >= $cts_max_fanout} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set arrival [late_arrival [get_pins [$inst getName]/X]]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} {
            set nearest [list $inst $distance $arrival]
        }
        if {$distance <= $cts_block_tap_radius && ($best eq {} || $arrival < [lindex $best 2])} {
            set best [list $inst $distance $arrival]
        }
    }
    if {$best eq {}} {
        set best $nearest
    }
    if {$best eq {}} {
        fail "no tap of the $clock tree for [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    set label [string map {. _} [[$term getInst] getName]]_[[$term getMTerm] getName]
    set buffer [odb::dbInst_create $block $block_branch_master block_clock_buffer_$label]
    set branch [odb::dbNet_create $block block_clock_$label]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[[lindex $best 0] findITerm X] getNet]
    [$buffer findITerm X] connect $branch
    $term connect $branch
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend block_taps [list [[$term getInst] getName]/[[$term getMTerm] getName] $clock]
    puts [format "cts: %s/%s on %s, %.0f um away, tap at %.3f ns" [[$term getInst] getName] \
        [[$term getMTerm] getName] [[lindex $best 0] getName] [lindex $best 1] [lindex $best 2]]
}
global_connect

# Legalize the branch buffers
detailed_placement {*}$legalize_options
estimate_parasitics -placement

# Repair setup by sizing, then hold at both corners, and legalize
# Buffering is left out of the first setup repair for the same reason as after placement. Hold repair and
# legalization cost the SRAM read paths up to 0.2 ns, so setup is repaired once more with every move.
repair_timing -setup -setup_margin $cts_setup_margin -sequence sizeup,swap
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement {*}$legalize_options
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement {*}$legalize_options
check_placement -verbose
estimate_parasitics -placement

# Report timing at both corners
report_timing_summary $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    -scenes [lindex $kit_corners 1] > $stage_dir/timing_hold.rpt

# Report insertion and skew of each clock at the slow corner, and the SRAM lead
set report [open $stage_dir/clock.rpt w]
foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [register_clock_pins $clock] {
        lappend arrivals [late_arrival $pin]
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set line [format "%-8s %4d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock \
        [llength $arrivals] $low $high [mean_arrival [register_clock_pins $clock]] [expr {$high - $low}]]
    puts $report $line
    puts "clock: $line"
}
foreach {name terms} $sram_clock_terms {
    set register_arrival [mean_arrival [dict get $sram_targets $name]]
    foreach term $terms {
        set pin [get_pins $name/[[$term getMTerm] getName]]
        set arrival [late_arrival $pin]
        set line [format "%-26s latency %.3f ns, slew %.3f ns, lead %.3f ns over its registers (%.3f ns)" \
            [get_full_name $pin] $arrival [get_property $pin slew_max_rise] [expr {$register_arrival - $arrival}] \
            $register_arrival]
        puts $report $line
        puts "clock: $line"
    }
}
foreach entry $block_taps {
    lassign $entry name clock
    set line [format "%-26s latency %.3f ns at the block pin" $name [late_arrival [get_pins $name]]]
    puts $report $line
    puts "clock: $line"
}
close $report
report_clock_skew -setup > $stage_dir/clock_skew.rpt

# Count the hold buffers against the cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "cts: %d cells, %d hold buffers of %.0f um2, %.2f%% of %.0f um2 of cells" [llength [get_cells *]] \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

write_stage cts
