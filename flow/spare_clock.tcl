# Spare flop clocks

# Collect the leaves of the ungated clk tree, the buffers that drive flops, with room under the fanout limit
proc clock_sinks {net} {
    return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}
set leaves {}
foreach inst [tree_buffers_of clk] {
    set loads [clock_sinks [[$inst findITerm X] getNet]]
    if {[lsearch -exact [lmap term $loads {[$term getMTerm] getName}] CLK] >= 0} {
        lappend leaves $inst
    }
}

# Move each spare flop to the nearest leaf with room, and take out a leaf that is left without loads
set moved 0
foreach flop [$block getInsts] {
    if {![string match $cts_spare_pattern [$flop getName]] || [$flop findITerm SCD] eq "NULL"} {
        continue
    }
    set clock_pin [$flop findITerm CLK]
    set old_net [$clock_pin getNet]
    lassign [$flop getLocation] x y
    set nearest {}
    foreach leaf $leaves {
        set net [[$leaf findITerm X] getNet]
        if {$net eq $old_net || [llength [clock_sinks $net]] >= $cts_max_fanout} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net]
        }
    }
    if {$nearest eq {}} {
        continue
    }
    set old_distance 1e12
    foreach term [$old_net getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] old_x old_y
            set old_distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
        }
    }
    if {[lindex $nearest 0] >= $old_distance} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $nearest 1]
    incr moved
    if {[clock_sinks $old_net] eq {}} {
        foreach term [$old_net getITerms] {
            set driver [$term getInst]
            set leaves [lsearch -all -inline -not -exact $leaves $driver]
            [$driver findITerm A] disconnect
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old_net
    }
}
puts "cts: $moved spare flops moved to a nearer leaf of the clk tree"
set tree_buffers [tree_buffers_of clk]
