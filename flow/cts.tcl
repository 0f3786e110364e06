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
if {[info exists cts_clock_wire_rc]} {
    set_wire_rc -clock {*}$cts_clock_wire_rc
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

proc term_center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer a net along a path of points in dbu, one buffer every step, and return the net at its end
# Each leg runs upright first and then across.
proc lay_trunk {net label points step master} {
    set step [ord::microns_to_dbu $step]
    set count 0
    set covered 0
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        foreach leg [list [list $x $y1] [list $x1 $y1]] {
            lassign $leg tx ty
            set length [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$length == 0} {
                continue
            }
            set walked 0
            while {$covered + $length - $walked >= $step} {
                set walked [expr {$walked + $step - $covered}]
                set fraction [expr {double($walked) / $length}]
                incr count
                set buffer [place_clock_buffer clock_trunk_${label}_$count $master \
                    [expr {$x + ($tx - $x) * $fraction}] [expr {$y + ($ty - $y) * $fraction}]]
                [$buffer findITerm A] connect $net
                set net [clock_net clknet_trunk_${label}_$count]
                [$buffer findITerm X] connect $net
                lappend ::trunk_nets $net
                set covered 0
            }
            set covered [expr {$covered + $length - $walked}]
            set x $tx
            set y $ty
        }
    }
    return $net
}

# Lay the planned trunk of the core clock
# The stock tree centred its upper levels on every sink of the die, inside the slices, and legalization pulled those
# buffers out to both sides, so that its nets crossed the die three times and the top's registers were clocked
# from 1.4 to 3.7 ns. The sinks west and east of the slices each get a root buffer near their middle, fed by a
# buffered trunk from the pin that runs up the spine and through the channel between two slices. The tree builder
# then grows a tree below each root only.
set trunk_nets {}
set clock_groups {}
set sink_roots {}
set tree_nets {}

# Plan the port registers apart, where the level asks for it
set port_registers {}
if {[info exists cts_port_latency]} {
    source flow/port_clock.tcl
}

if {[info exists cts_trunk_buffer]} {
    set slice_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $synth_blackboxes} {
            lappend slice_boxes [inst_box $inst]
        }
    }
    set slice_boxes [lsort -real -index 1 $slice_boxes]
    set west_edge [ord::microns_to_dbu [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 0}]]]
    set east_edge [ord::microns_to_dbu [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 2}]]]
    set spine_x [expr {$west_edge - [ord::microns_to_dbu $cts_trunk_spine_offset]}]

    # Put the root buffer at the pin
    set pin_net [$block findNet $cts_trunk_clock]
    set pin_box [[$block findBTerm $cts_trunk_clock] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set sinks [$pin_net getITerms]
    set root [place_clock_buffer clock_trunk_root $cts_trunk_buffer $pin_x $pin_y]
    set trunk_origin [list $pin_x $pin_y]
    set trunk [clock_net clknet_trunk_root]
    [$root findITerm X] connect $trunk
    lappend trunk_nets $trunk

    [$root findITerm A] connect $pin_net
    set split_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]

    # The bank column: the west macros that span at least half of the widest one, with the rows between them
    # One group of the released top spanned the rows south and north of bank 2. Its tree joined them by a net that the
    # router took 1,400 um round the bank on Metal2 and Metal3, with 325 ps of slew at the typical corner on its far
    # pins (run record Release run). Each row of the column is now a group of its own.
    set west_macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $synth_blackboxes} {
            set box [$inst getBBox]
            if {[$box xMax] < $west_edge} {
                lappend west_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set widest [tcl::mathfunc::max 0 {*}[lmap box $west_macros {expr {[lindex $box 2] - [lindex $box 0]}}]]
    set bank_boxes [lmap box $west_macros {expr {[lindex $box 2] - [lindex $box 0] >= $widest / 2 ? $box : [continue]}}]
    set bank_east [tcl::mathfunc::max 0 {*}[lmap box $bank_boxes {lindex $box 2}]]
    puts "cts: [llength $bank_boxes] macros in the bank column, its rows grouped apart"

    # Group a point west of the slices by its row of the bank column, or, east of the column, by half of the die;
    # and a point east of the slices on its own
    proc point_group {x y} {
        if {$x < $::west_edge} {
            if {$x < $::bank_east} {
                set row 0
                foreach box $::bank_boxes {
                    if {[lindex $box 3] <= $y} {
                        incr row
                    }
                }
                return row$row
            }
            return [expr {$y < $::split_y ? "south" : "north"}]
        } elseif {$x > $::east_edge} {
            return east
        }
        return {}
    }
    proc sink_group {term} {
        set group [point_group {*}[term_center $term]]
        if {$group eq {}} {
            fail "clock sink [[$term getInst] getName] lies between the slices' edges"
        }
        if {[dict exists $::port_registers [[$term getInst] getName]]} {
            set group port_$group
        }
        return $group
    }

    # Give each group a root buffer on the sink nearest its middle, and a trunk to it
    # From the pin, trunks run up the spine, and east ones through the channel nearest their sinks. From a clock
    # gate, they run straight to the roots.
    proc plant_groups {driver origin terms label} {
        set groups {}
        foreach term $terms {
            dict lappend groups [sink_group $term] $term
        }
        set roots {}
        dict for {group members} $groups {
            set total_x 0
            set total_y 0
            foreach term $members {
                lassign [term_center $term] x y
                incr total_x $x
                incr total_y $y
            }
            set middle_x [expr {$total_x / [llength $members]}]
            set middle_y [expr {$total_y / [llength $members]}]
            set nearest {}
            foreach term $members {
                lassign [term_center $term] x y
                set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
                if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $x $y]
                }
            }
            lassign $nearest -> root_x root_y
            set region [regsub {^port_} $group {}]
            if {$label ne "core" && [point_group {*}$origin] eq $region} {
                set path [list $origin [list $root_x $root_y]]
            } elseif {$label ne "core" && $region ne "east"} {
                set path [list $origin [list $::spine_x [lindex $origin 1]] [list $::spine_x $root_y] \
                    [list $root_x $root_y]]
            } elseif {$region ne "east"} {
                set path [list $origin [list $::spine_x $root_y] [list $root_x $root_y]]
            } else {
                set channel_y {}
                for {set index 1} {$index < [llength $::slice_boxes]} {incr index} {
                    set middle [ord::microns_to_dbu [expr {([lindex $::slice_boxes $index-1 3] \
                        + [lindex $::slice_boxes $index 1]) / 2}]]
                    if {$channel_y eq {} || abs($middle - $root_y) < abs($channel_y - $root_y)} {
                        set channel_y $middle
                    }
                }
                set path [list $origin [list $::spine_x $channel_y] [list $root_x $channel_y] [list $root_x $root_y]]
            }
            set name ${label}_$group
            set branch [lay_trunk $driver $name $path $::cts_trunk_step $::cts_trunk_buffer]
            set group_root [place_clock_buffer clock_root_$name $::cts_trunk_buffer $root_x $root_y]
            set group_net [clock_net clock_$name]
            [$group_root findITerm A] connect $branch
            [$group_root findITerm X] connect $group_net
            foreach term $members {
                $term disconnect
                $term connect $group_net
                dict set ::sink_roots [[$term getInst] getName] $group_root
            }
            dict set roots $group $group_root
            lappend ::tree_nets [$group_net getName]
            puts [format "cts: %s root at (%.0f, %.0f) um for %d sinks" $name [ord::dbu_to_microns $root_x] \
                [ord::dbu_to_microns $root_y] [llength $members]]
        }
        return $roots
    }
    set clock_groups [dict create core [plant_groups $trunk $trunk_origin $sinks core]]

    # Split each clock gate's registers the same way, behind a buffer at the gate
    foreach gate [instances_of $cts_clock_gate] {
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set label [string map {. _ \\ {} [ _ ] {}} [$gate getName]]
        lassign [$gate getLocation] gate_x gate_y
        set buffer [place_clock_buffer clock_gate_buffer_$label $cts_trunk_buffer $gate_x $gate_y]
        set gate_terms [lmap term [$gated getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        [$buffer findITerm A] connect $gated
        set buffered [clock_net clknet_gate_buffer_$label]
        [$buffer findITerm X] connect $buffered
        dict set clock_groups [$gate getName] [plant_groups $buffered [list $gate_x $gate_y] $gate_terms $label]
    }
    puts "cts: [llength $trunk_nets] trunk nets laid"

    # Grow the trees below the roots, and those of the other clocks
    lappend tree_nets {*}$cts_other_clocks
}

# Build the trees of clk and ring_clk
# The root nets get no non-default rule, because one on them stopped timing repair after the tree (ODB-0445).
set tree_options [expr {$tree_nets ne {} ? [list -clk_nets $tree_nets] : {}}]
if {[info exists cts_obstruction_aware] && $cts_obstruction_aware} {
    lappend tree_options -obstruction_aware
}
if {[info exists cts_latency_balance] && !$cts_latency_balance} {
    lappend tree_options -no_insertion_delay
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$tree_options \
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
if {[info exists cts_clock_wire_rc]} {
    set_wire_rc -clock {*}$cts_clock_wire_rc
}
estimate_parasitics -placement

# Clock arrivals at the slow corner
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match RM_IHPSG13_* $master] && $master ni $::synth_blackboxes} {
            lappend pins $pin
        }
    }
    return $pins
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

# Hang each spare flop on the nearest leaf of the ungated tree, where the level asks for it
# The tree builder gave a spare flop far from other flops a leaf of its own, whose wire reached 161 ps of clock slew
# at the typical corner against sign-off's 150 ps.
if {[info exists cts_spare_pattern]} {
    source flow/spare_clock.tcl
}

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

# Registers of each group of the planned tree by its root, the clock gates' apart
# Each register is in the group that it was planted in, whatever legalization did to its place since
proc planned_groups {} {
    set members {}
    foreach pin [register_clock_pins clk] {
        set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {![dict exists $::sink_roots $name]} {
            fail "register $name was in no planned group of the clk tree"
        }
        dict lappend members [dict get $::sink_roots $name] $pin
    }
    return $members
}

# Aim of an SRAM's clock pins once the tree is balanced: its lead ahead of the mean of its registers
# Where a level sets cts_sram_skew_limit, no SRAM stands further than that ahead of the level's latest register, so
# that an SRAM's lead and the register spread together stay inside the level's skew limit. The first aim, before
# the branches are balanced, takes the lead alone: there the latest register stood 0.2 ns later than after the
# balance, and the limit put the slice's first SRAM bank 0.185 ns ahead of its registers instead of 0.43 ns.
proc sram_goal {neighbours} {
    global cts_sram_clock_lead
    set goal [expr {[mean_arrival $neighbours] - $cts_sram_clock_lead}]
    if {[info exists ::cts_sram_skew_limit]} {
        set latest [tcl::mathfunc::max {*}[lmap pin [register_clock_pins clk] {late_arrival $pin}]]
        set goal [expr {max($goal, $latest - $::cts_sram_skew_limit)}]
    }
    return $goal
}

# Pad each SRAM's clock branch until the SRAM stands at its aim
proc reaim_srams {} {
    global block sram_clock_terms sram_targets
    foreach {name terms} $sram_clock_terms {
        set buffer [$block findInst sram_clock_buffer_[string map {. _} $name]]
        set pin [get_pins $name/[[[lindex $terms 0] getMTerm] getName]]
        pad_until [list $pin] $buffer A [sram_goal [dict get $sram_targets $name]] [$buffer getName]
    }
}

# Balance the ungated groups of the planned trunk
# Each group whose registers are earlier than the latest group's gets buffers ahead of its root until they agree.
if {$clock_groups ne {}} {
    set core_roots [dict values [dict get $clock_groups core]]
    set members [dict filter [planned_groups] script {root pins} {expr {$root in $core_roots}}]
    set goal [balance_goal $members]
    dict for {root pins} $members {
        pad_until $pins $root A [group_goal $root $goal] [$root getName]
    }
}
set tree_buffers [tree_buffers_of clk]

# Lift each clock gate to an earlier tap of the tree
# The tree builder leaves the registers behind a clock gate about one gate delay later than the rest, which with the
# SRAMs' lead used up the skew limit. Each gate is moved up its own path from the root to the tap that brings its
# registers closest to the mean of the ungated ones, on a tap that still has room under the fanout limit.
set all_pins [register_clock_pins clk]

# How far a gate's registers land from its aim
proc gate_miss {arrival target} {
    return [expr {abs($arrival - $target)}]
}
set gates_above_roots 0

# Leave every gated register out of the gates' aim, and lift the gates above the planned roots, where a level asks
# for it
# A gate's aim is otherwise every register that it does not gate, the other gates' registers among them. A gate on a
# root's net or below it moves with every pad that the balance below puts ahead of that root. The gate takes the tap
# that brings its registers nearest the aim but not after it, since the balance can pad its own groups later but never
# earlier.
set behind_gates {}
if {[info exists cts_gate_aim] && $cts_gate_aim eq "ungated"} {
    proc gate_miss {arrival target} {
        return [expr {$arrival > $target + $::cts_balance_tolerance ? 1000 + $arrival - $target : $target - $arrival}]
    }
    set gates_above_roots [expr {$clock_groups ne {}}]
    foreach gate [instances_of $cts_clock_gate] {
        foreach pin [gated_clock_pins $gate] {
            dict set behind_gates [get_full_name $pin] 1
        }
    }
}
foreach gate [instances_of $cts_clock_gate] {
    set gated [gated_clock_pins $gate]
    if {$gated eq {}} {
        continue
    }
    set gated_names [lmap pin $gated {get_full_name $pin}]
    set free {}
    foreach pin $all_pins {
        if {[get_full_name $pin] ni $gated_names && ![dict exists $behind_gates [get_full_name $pin]]} {
            lappend free $pin
        }
    }
    set target [mean_arrival $free]
    set input [$gate findITerm CLK]
    set eligible [expr {!$gates_above_roots}]
    set best [list [$input getNet] [expr {$eligible ? [gate_miss [mean_arrival $gated] $target] : 1e9}]]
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
        if {[$net getBTerms] ne {}} {
            break
        }
        if {[string match clock_root_* [$driver getName]]} {
            set eligible 1
        }
        set sinks [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]]
        if {$sinks >= $cts_max_fanout || !$eligible} {
            continue
        }
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set miss [gate_miss [mean_arrival $gated] $target]
        puts [format "cts: %s on %s, its registers at %.3f ns" [$gate getName] [$net getName] [mean_arrival $gated]]
        if {$miss < [lindex $best 1]} {
            set best [list $net $miss]
        }
    }
    $input disconnect
    $input connect [lindex $best 0]
    puts "cts: [$gate getName] left on [[lindex $best 0] getName]"

    # Move the gate beside its tap, with a buffer at its output, where a level asks for it
    # The wire from the tap to the gate then switches only when the gate is open, and the tap's other branches keep
    # their load.
    if {[info exists cts_gate_buffer]} {
        set tap [lindex [lmap term [[lindex $best 0] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {$tap ne {}} {
            lassign [[$tap getInst] getLocation] tap_x tap_y
            $gate setLocation $tap_x $tap_y
            set gated_net [[$gate findITerm GCLK] getNet]
            set gate_buffer [place_clock_buffer clock_gate_feed_[string map {. _ \\ {} [ _ ] {}} [$gate getName]] \
                $cts_gate_buffer $tap_x $tap_y]
            set fed [clock_net clknet_gate_feed_[$gate_buffer getName]]
            [$gate findITerm GCLK] disconnect
            [$gate findITerm GCLK] connect $fed
            [$gate_buffer findITerm A] connect $fed
            [$gate_buffer findITerm X] connect $gated_net
            estimate_parasitics -placement
            puts [format "cts: %s moved beside %s, its registers at %.3f ns" [$gate getName] \
                [[$tap getInst] getName] [mean_arrival $gated]]
        }
    }
}
estimate_parasitics -placement

# Balance the branches of the tree, where the level asks for it
if {[info exists cts_branch_balance] && $cts_branch_balance} {
    source flow/clock_balance.tcl
}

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
set block_trunk_terms {}
foreach entry $block_clock_terms {
    lassign $entry term clock
    if {[info exists cts_trunk_buffer] && $clock eq $cts_trunk_clock} {
        lappend block_trunk_terms $term
        continue
    }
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
# Hang the blocks' core clock pins on a trunk of their own
# Each slice pin is clocked a set lead ahead of the top's registers, so that the slice's own tree brings its
# registers in shortly after the top's. A trunk up the spine taps each pin in turn, and buffers ahead of each pin's
# branch bring every pin to one arrival.
if {$block_trunk_terms ne {}} {
    set ordered {}
    foreach term $block_trunk_terms {
        lappend ordered [list $term {*}[term_center $term]]
    }
    set net $trunk
    set previous $trunk_origin
    set branches {}
    set index 0
    foreach entry [lsort -integer -index 2 $ordered] {
        lassign $entry term term_x term_y
        incr index
        set net [lay_trunk $net block_$index [list $previous [list $spine_x $term_y]] $cts_trunk_step $cts_trunk_buffer]
        set label [string map {. _} [[$term getInst] getName]]_[[$term getMTerm] getName]
        set buffer [place_clock_buffer block_clock_buffer_$label $cts_block_buffer $term_x $term_y]
        set branch [clock_net block_clock_$label]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $term connect $branch
        lappend branches [list $buffer [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
        lappend block_taps [list [[$term getInst] getName]/[[$term getMTerm] getName] $cts_trunk_clock]
        set previous [list $spine_x $term_y]
    }
}

# Split the loads of any clock buffer over the fanout limit
# The ring tree's root came out with 32 loads, since the tree builder's own repair left it alone.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [concat $cts_buffers $cts_root_buffer]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [list $term {*}[term_center $term]]
        }
    }
    if {[llength $loads] <= $cts_max_fanout} {
        continue
    }
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + $cts_max_fanout - 1) / $cts_max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set total_x 0
        set total_y 0
        foreach member $members {
            incr total_x [lindex $member 1]
            incr total_y [lindex $member 2]
        }
        set name [$inst getName]_split_$group
        set split [place_clock_buffer $name [[$inst getMaster] getName] \
            [expr {$total_x / [llength $members]}] [expr {$total_y / [llength $members]}]]
        set split_net [clock_net clknet_split_[$inst getName]_$group]
        [$split findITerm A] connect $output
        [$split findITerm X] connect $split_net
        foreach member $members {
            set term [lindex $member 0]
            $term disconnect
            $term connect $split_net
        }
    }
    puts "cts: [$inst getName] drove [llength $loads] loads, now $groups buffers"
}

global_connect

# Legalize the branch buffers
detailed_placement {*}$legalize_options
estimate_parasitics -placement

# Bring every group of the planned tree to the latest one
# The groups' roots are padded first, and the slice pins then aim at the registers' final mean less their lead.
if {$clock_groups ne {}} {
    set members [planned_groups]
    set goal [balance_goal $members]
    dict for {root pins} $members {
        pad_until $pins $root A [group_goal $root $goal] [$root getName]
    }
    if {[info exists cts_port_latency]} {
        hold_port_groups [planned_groups]
    }
    if {$block_trunk_terms ne {}} {
        set top_mean [mean_arrival [register_clock_pins $cts_trunk_clock]]
        set latest [tcl::mathfunc::max {*}[lmap branch $branches {late_arrival [lindex $branch 1]}]]
        set target [expr {max($top_mean - $cts_block_lead, $latest)}]
        puts [format "cts: top registers at %.3f ns, slice pins aimed at %.3f ns" $top_mean $target]
        foreach branch $branches {
            lassign $branch buffer pin
            pad_until [list $pin] $buffer A $target [$buffer getName]
        }
    }

    # Aim each SRAM again at its registers less the lead
    # The SRAMs hang on taps above the roots, so the roots' pads move their registers and not them: on ef46ee7 their
    # leads grew from 0.5 ns at the aim above to 0.63 to 0.69 ns here. Each SRAM branch is padded back.
    reaim_srams
    detailed_placement {*}$legalize_options
    estimate_parasitics -placement
}

# Aim each SRAM again at its registers less the lead, where a level without planned groups asks for it
# A branch hangs on the tap that fits best, and the slice's tap SRAM came out 0.68 ns ahead of its registers, which
# with the latest registers took the slice's skew to 0.819 ns, extracted, against 0.8 ns.
if {$clock_groups eq {} && [info exists cts_sram_reaim] && $cts_sram_reaim} {
    reaim_srams
    detailed_placement {*}$legalize_options
    estimate_parasitics -placement
}

# Clock some registers as late as the latest of the rest, where the level asks for it
if {[info exists cts_late_registers]} {
    source flow/clock_late.tcl
}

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
if {[info exists place_reset_synchronizers]} {
    source flow/reset_report.tcl
}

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
if {$clock_groups ne {}} {
    dict for {root pins} [planned_groups] {
        set line [format "%-26s %4d registers, mean %.3f ns" [$root getName] [llength $pins] [mean_arrival $pins]]
        puts $report $line
        puts "clock: $line"
    }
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
if {[dict size $sram_clock_terms] > 0} {
    set arrivals [lmap pin [register_clock_pins clk] {late_arrival $pin}]
    foreach {name terms} $sram_clock_terms {
        foreach term $terms {
            lappend arrivals [late_arrival [get_pins $name/[[$term getMTerm] getName]]]
        }
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set line [format "clk with the SRAM clock pins, latency %.3f to %.3f ns, skew %.3f ns" $low $high \
        [expr {$high - $low}]]
    puts $report $line
    puts "clock: $line"
}
foreach entry $block_taps {
    lassign $entry name clock
    set line [format "%-26s latency %.3f ns at the block pin" $name [late_arrival [get_pins $name]]]
    puts $report $line
    puts "clock: $line"
}
close $report
report_clock_skew -setup > $stage_dir/clock_skew.rpt
if {[info exists cts_gate_report] && $cts_gate_report} {
    source flow/clock_gates.tcl
}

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
