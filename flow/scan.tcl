# Scan chains

source flow/common.tcl
source flow/settings/$level/scan.tcl
read_stage place
read_timing_views
set_dont_use $kit_dont_use
read_constraints
set block [ord::get_db_block]

# Collect the scan flops of each clock
# all_registers follows each clock through the clock gates, so gated flops count with their root clock.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] $inst
    }
}
set domain_of {}
foreach {index clock} $scan_chains {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![dict exists $scan_flops [$inst getName]]} {
            continue
        }
        if {[dict exists $domain_of [$inst getName]]} {
            fail "[$inst getName] is clocked by both [dict get $domain_of [$inst getName]] and $clock"
        }
        dict set domain_of [$inst getName] $clock
    }
}
foreach name [dict keys $scan_flops] {
    if {![dict exists $domain_of $name]} {
        fail "$name is clocked by none of the chain clocks"
    }
}
puts "scan: [dict size $scan_flops] scan flops"

# Pair each synchronizer first stage with its second stage
# A first stage must feed its own second stage and nothing else, so the chain takes the pair as one step.
set second_stage_of {}
set second_stages {}
dict for {name inst} $scan_flops {
    if {![regexp $scan_first_stage_pattern $name]} {
        continue
    }
    set loads {}
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [$term getInst]
        }
    }
    set second [lindex $loads 0]
    if {[llength $loads] != 1 || [$second findITerm SCD] eq "NULL"
        || [[[$second findITerm D] getNet] getName] ne [[[$inst findITerm Q] getNet] getName]} {
        fail "first stage $name feeds [llength $loads] pin(s), not only the D pin of its second stage"
    }
    if {[dict get $domain_of [$second getName]] ne [dict get $domain_of $name]} {
        fail "first stage $name and its second stage [$second getName] are on different clocks"
    }
    dict set second_stage_of $name $second
    dict set second_stages [$second getName] 1
}
puts "scan: [dict size $second_stage_of] synchronizer first stages kept ahead of their second stages"

# Measure a point along an edge (u) and away from it (v)
set die [$block getDieArea]
proc edge_coordinates {edge x y} {
    global die
    switch $edge {
        west { return [list $y [expr {$x - [$die xMin]}]] }
        east { return [list $y [expr {[$die xMax] - $x}]] }
        south { return [list $x [expr {$y - [$die yMin]}]] }
        north { return [list $x [expr {[$die yMax] - $y}]] }
    }
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_edge {bterm} {
    global die
    lassign [pin_center $bterm] x y
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# Order the steps of a chain as a loop of bands from the scan input out and back to the scan output
# The steps on the scan input's side of the pins go out band by band, the others come back, and every band runs
# in the opposite direction to the one before. An even number of bands makes both halves meet at the far end.
proc loop_order {steps u_in u_out} {
    set split [expr {($u_in + $u_out) / 2.0}]
    set u_values [lmap step $steps {lindex $step 0}]
    set v_values [lmap step $steps {lindex $step 1}]
    set v_low [tcl::mathfunc::min {*}$v_values]
    set v_range [expr {max(1, [tcl::mathfunc::max {*}$v_values] - $v_low)}]
    set u_range [expr {max(1, [tcl::mathfunc::max {*}$u_values] - [tcl::mathfunc::min {*}$u_values])}]
    set height [expr {sqrt(2.0 * $u_range * $v_range / [llength $steps])}]
    set bands [expr {max(2, 2 * round($v_range / $height / 2.0))}]

    set outward {}
    set inward {}
    foreach step $steps {
        lassign $step u v
        set band [expr {min($bands - 1, int(($v - $v_low) * $bands / double($v_range)))}]
        set keyed [list [expr {abs($u - $split)}] $step]
        if {($u_in >= $u_out) == ($u >= $split)} {
            dict lappend outward $band $keyed
        } else {
            dict lappend inward $band $keyed
        }
    }

    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        if {[dict exists $outward $band]} {
            set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
            foreach keyed [lsort -real -index 0 $direction [dict get $outward $band]] {
                lappend order [lindex $keyed 1]
            }
        }
    }
    for {set band [expr {$bands - 1}]} {$band >= 0} {incr band -1} {
        if {[dict exists $inward $band]} {
            set direction [expr {$band % 2 ? "-increasing" : "-decreasing"}]
            foreach keyed [lsort -real -index 0 $direction [dict get $inward $band]] {
                lappend order [lindex $keyed 1]
            }
        }
    }
    return $order
}

# Order the flops of each chain
set chain_flops {}
foreach {index clock} $scan_chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "chain $index has no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set edge [pin_edge $scan_in]
    lassign [edge_coordinates $edge {*}[pin_center $scan_in]] u_in
    lassign [edge_coordinates $edge {*}[pin_center $scan_out]] u_out

    set steps {}
    dict for {name clock_name} $domain_of {
        if {$clock_name ne $clock || [dict exists $second_stages $name]} {
            continue
        }
        set inst [dict get $scan_flops $name]
        set flops [list $inst]
        if {[dict exists $second_stage_of $name]} {
            lappend flops [dict get $second_stage_of $name]
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend steps [concat [edge_coordinates $edge $x $y] [list $flops]]
    }
    if {$steps eq {}} {
        fail "chain $index has no flop on $clock"
    }
    set flops {}
    foreach step [loop_order $steps $u_in $u_out] {
        lappend flops {*}[lindex $step 2]
    }
    dict set chain_flops $index $flops
}

# Drive every scan enable pin from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {name inst} $scan_flops {
    set term [$inst findITerm SCE]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $scan_enable
}

# Stitch each chain from its scan input to its scan output
# The scan output moves from its tie cell to the net of the last flop, and the tie cell goes if nothing else uses it.
foreach {index clock} $scan_chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst [dict get $chain_flops $index] {
        set term [$inst findITerm SCD]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
        $term connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {[info exists scan_buffer_outputs] && $scan_buffer_outputs} {
        # Buffer the chain's end at its port, since placement buffered the ports before the chains existed
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $kit_buffer] scan_out_buffer_$index]
        set port_net [odb::dbNet_create $block scan_out_port_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        $scan_out connect $port_net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    } else {
        $scan_out connect $previous
    }
    if {$tied ne "NULL"} {
        foreach term [$tied getITerms] {
            set inst [$term getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                puts "scan: tie cell [$inst getName] removed from scan_out\[$index\]"
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
}

# Check the stitched chains
set stitched 0
foreach {index clock} $scan_chains {
    set flops [dict get $chain_flops $index]
    incr stitched [llength $flops]
    foreach inst $flops {
        if {[dict get $domain_of [$inst getName]] ne $clock} {
            fail "[$inst getName] on chain $index is not clocked by $clock"
        }
    }
    set last [lindex $flops end]
    if {[dict exists $second_stage_of [$last getName]]} {
        fail "chain $index ends on the synchronizer first stage [$last getName]"
    }
}
if {$stitched != [dict size $scan_flops]} {
    fail "[expr {[dict size $scan_flops] - $stitched}] scan flop(s) left off the chains"
}
dict for {name inst} $scan_flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] ne $scan_enable} {
        fail "$name is not stitched"
    }
}
dict for {name second} $second_stage_of {
    foreach term [[[[dict get $scan_flops $name] findITerm Q] getNet] getITerms] {
        if {[$term isInputSignal] && [$term getInst] ne $second} {
            fail "first stage $name feeds [[$term getInst] getName] as well as its second stage"
        }
    }
}

# Report each chain
proc distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
foreach {index clock} $scan_chains {
    set flops [dict get $chain_flops $index]
    set points [list [pin_center [$block findBTerm "scan_in\[$index\]"]]]
    foreach inst $flops {
        lappend points [$inst getLocation]
    }
    lappend points [pin_center [$block findBTerm "scan_out\[$index\]"]]
    set length 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        incr length [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
    }
    set start [distance [lindex $points 0] [lindex $points 1]]
    set end [distance [lindex $points end-1] [lindex $points end]]
    puts [format "scan: chain %d on %s, %d flops, %.0f um" $index $clock [llength $flops] \
        [ord::dbu_to_microns $length]]
    puts [format "scan: chain %d starts at %s, %.0f um from scan_in\[%d\]" $index [[lindex $flops 0] getName] \
        [ord::dbu_to_microns $start] $index]
    puts [format "scan: chain %d ends at %s, %.0f um from scan_out\[%d\]" $index [[lindex $flops end] getName] \
        [ord::dbu_to_microns $end] $index]
}

# Buffer scan_en and the flop outputs that the chains overloaded, then legalize the new buffers
set cells [llength [$block getInsts]]
estimate_parasitics -placement
with_test_ports_free {repair_design}
global_connect
set added [expr {[llength [$block getInsts]] - $cells}]
puts "scan: repair added $added cell(s)"
if {$added > 0 || ([info exists scan_buffer_outputs] && $scan_buffer_outputs)} {
    detailed_placement
}
check_placement -verbose
check_supplies

# Report timing at both corners, with the SRAM clock lead that placement assumed
set sram_clock_pins {}
foreach inst [instances_of RM_IHPSG13_*] {
    foreach term [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$term getMTerm] getName]]} {
            lappend sram_clock_pins "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
set_clock_latency -$place_sram_clock_lead [get_pins $sram_clock_pins]
estimate_parasitics -placement
report_timing_summary $stage_dir/timing.rpt

write_stage scan
