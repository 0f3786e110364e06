# Registers clocked late

# Split the clk registers into the late ones that the level names and the rest
set late_pins {}
set other_pins {}
foreach pin [register_clock_pins clk] {
    if {[string match $cts_late_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend late_pins $pin
    } else {
        lappend other_pins $pin
    }
}
if {$late_pins eq {}} {
    fail "no clk register matches $cts_late_registers"
}

# Leaf buffer that drives a register's clock pin
proc clock_leaf {pin} {
    set term [sta::sta_to_db_pin $pin]
    foreach load [[$term getNet] getITerms] {
        if {[$load isOutputSignal]} {
            return [$load getInst]
        }
    }
    fail "no driver on the clock net of [get_full_name $pin]"
}

# Clock pins on one leaf, as late and other
proc leaf_loads {leaf late_names} {
    set late {}
    set other {}
    foreach term [[[$leaf findITerm X] getNet] getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] ne "CLK"} {
            continue
        }
        if {[dict exists $late_names [[$term getInst] getName]]} {
            lappend late $term
        } else {
            lappend other $term
        }
    }
    return [list $late $other]
}

set late_names {}
foreach pin $late_pins {
    dict set late_names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}

# Sort the leaves into late, other and shared
set leaves {}
foreach pin [concat $late_pins $other_pins] {
    dict set leaves [clock_leaf $pin] 1
}
set late_leaves {}
set other_leaves {}
set shared_leaves {}
foreach leaf [dict keys $leaves] {
    lassign [leaf_loads $leaf $late_names] late other
    if {$other eq {}} {
        lappend late_leaves $leaf
    } elseif {$late eq {}} {
        lappend other_leaves $leaf
    } else {
        lappend shared_leaves $leaf
    }
}

# Cell that a leaf's subtree hangs from, through buffers: a clock gate, or the clock's root
proc leaf_source {leaf} {
    set inst $leaf
    while {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq {}} {
            return [$net getName]
        }
        set inst $driver
    }
    return [$inst getName]
}

# Nearest leaf of a class, behind the same gate, with room under the fanout limit
# A register never leaves its clock gate's subtree.
proc nearest_leaf {term candidates source} {
    lassign [[$term getInst] getLocation] x y
    set best {}
    set best_distance {}
    foreach leaf $candidates {
        if {[leaf_source $leaf] ne $source} {
            continue
        }
        set net [[$leaf findITerm X] getNet]
        if {[llength [$net getITerms]] - 1 >= $::cts_max_fanout} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# Move the fewer loads of each shared leaf to the nearest leaf of their own class
# A shared leaf cannot be padded for its late registers without delaying the others, so each class leaves the
# leaves where it is the smaller share.
set moved 0
foreach leaf $shared_leaves {
    lassign [leaf_loads $leaf $late_names] late other
    if {[llength $late] <= [llength $other]} {
        set movers $late
        set targets $late_leaves
        lappend other_leaves $leaf
    } else {
        set movers $other
        set targets $other_leaves
        lappend late_leaves $leaf
    }
    set source [leaf_source $leaf]
    foreach term $movers {
        set target [nearest_leaf $term $targets $source]
        if {$target eq {}} {
            fail "no leaf with room for [[$term getInst] getName]"
        }
        $term disconnect
        $term connect [[$target findITerm X] getNet]
        incr moved
    }
}
puts "clock: [llength $late_pins] late registers on [llength $late_leaves] leaves, $moved moved off shared leaves"
estimate_parasitics $clock_parasitics

# Pad each late leaf until its registers' mean meets the latest of the rest
# The late registers then stand at the end of the tree's spread, which the skew limit already allows.
set goal [latest_arrival $other_pins]
foreach leaf $late_leaves {
    lassign [leaf_loads $leaf $late_names] late
    set pins [lmap term $late {get_pins [[$term getInst] getName]/CLK}]
    pad_until $pins $leaf A $goal [$leaf getName]
}
detailed_placement {*}$legalize_options
estimate_parasitics -placement
puts [format "clock: late registers at a mean of %.3f ns, the rest %.3f to %.3f ns" [mean_arrival $late_pins] \
    [tcl::mathfunc::min {*}[lmap pin $other_pins {late_arrival $pin}]] $goal]
