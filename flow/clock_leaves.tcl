# Registers on the inner nets of a clock tree, moved to the nearest leaf of the same tree
#
# An inner net drives clock buffers; a leaf net drives only registers. The tree builder left one register of
# release 2.0's slice on an inner net of the clk tree that ran 1 mm to a leaf buffer across the slice, and its clock
# pin saw that net's 151 ps of slew at the typical corner, against sign-off's 150 ps; the worst register on a leaf
# saw 85 ps. Such a register moves to the nearest leaf net of the same root (the first driver up the tree that is
# not a buffer) with room under the fanout limit, and the ECO round routes both nets again. The procedures use the
# kit's buffer names (sg13g2_buf_*) and read registers as cells with a CLK pin and a Q output.

# The cell that drives a net, or NULL
proc clock_net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc clock_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# The root of a clock net: the first driver up the tree that is not a buffer, as "instance/pin" or "port NAME"
# The port's name counts, since a tree rooted at ring_clk is no leaf for a register of clk.
proc clock_net_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} {
            return "port [join [lmap bterm [$net getBTerms] {$bterm getName}]]"
        }
        set inst [$driver getInst]
        if {![clock_is_buffer $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
    }
    fail "clock_net_root: no root within 64 levels"
}

# Registers whose clock pin is on a clock net that also drives a buffer
proc clock_inner_registers {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [clock_net_driver $net] eq "NULL"} {
            continue
        }
        set registers {}
        set inner 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[clock_is_buffer $inst]} {
                set inner 1
            } elseif {[clock_is_register $inst] && [[$term getMTerm] getName] eq "CLK"} {
                lappend registers $inst
            }
        }
        if {$inner && ![clock_is_buffer [[clock_net_driver $net] getInst]]} {
            set inner 0
        }
        if {$inner} {
            lappend found {*}$registers
        }
    }
    return $found
}

# Move each register on an inner net to the nearest leaf net of its root with fewer than limit loads
proc clock_registers_to_leaves {limit} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [clock_net_driver $net]
        if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} {
            continue
        }
        set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
        if {$loads eq {} || [llength [lmap inst $loads {expr {[clock_is_register $inst] ? [continue] : $inst}}]] > 0} {
            continue
        }
        lappend leaves [list $net [clock_net_root $net] [$driver getInst]]
    }
    set moved 0
    foreach register [clock_inner_registers] {
        set pin [$register findITerm CLK]
        set root [clock_net_root [$pin getNet]]
        lassign [$register getLocation] x y
        set nearest {}
        foreach leaf $leaves {
            lassign $leaf net leaf_root buffer
            set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
            if {$leaf_root ne $root || $loads >= $limit} {
                continue
            }
            lassign [$buffer getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $net]
            }
        }
        if {$nearest eq {}} {
            puts "clock: [$register getName] on inner net [[$pin getNet] getName] has no leaf of root $root with room"
            continue
        }
        lassign $nearest distance net
        puts [format "clock: %s moved from inner net %s to leaf net %s, %.1f um from its buffer" [$register getName] \
            [[$pin getNet] getName] [$net getName] [ord::dbu_to_microns $distance]]
        $pin disconnect
        $pin connect $net
        incr moved
    }
    return $moved
}
