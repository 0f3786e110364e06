# Reset tree report

# Walk each domain's tree from its synchronizer's bypass, and fail where repair changed it
# Every net of the tree must still be marked, every buffer on it must be one of the tree's own, and no net may drive
# more than the fanout limit. Latency counts from the bypass output to each sink, at the slow corner.
# Antenna diodes are counted apart from the fanout: they are the only cells that antenna repair may add to a tree's
# net (flow/common.tcl, repair_antennas_on_marked), and their load is in the slews that the report gives.
proc worst_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {
        expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}}]]
}

set report [open $stage_dir/reset.rpt w]
foreach {domain synchronizer} $place_reset_synchronizers {
    set root [[ord::get_db_block] findInst reset_$domain]
    if {$root eq "NULL"} {
        fail "no reset tree root reset_$domain"
    }

    # Go up from the root through its lead repeaters to the bypass
    set net [[$root findITerm A] getNet]
    while 1 {
        set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {![string match reset_${domain}_repeat_* [[$driver getInst] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set start [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set start_arrival [get_property $start arrival_max_rise]

    # Walk down the tree level by level
    set pending [list [list $net 0]]
    set buffers 0
    set depth 0
    set widest 0
    set diodes 0
    set inputs {}
    set sinks {}
    set faults {}
    while {$pending ne {}} {
        set pending [lassign $pending entry]
        lassign $entry net level
        if {![$net isDoNotTouch]} {
            lappend faults "[$net getName] lost its mark"
        }
        set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        set fanout 0
        foreach term $loads {
            if {[[[$term getInst] getMaster] getName] ne $kit_diode} {
                incr fanout
            }
        }
        set widest [expr {max($widest, $fanout)}]
        incr diodes [expr {[llength $loads] - $fanout}]
        foreach term $loads {
            set inst [$term getInst]
            if {[string match reset_${domain}* [$inst getName]]} {
                incr buffers
                lappend inputs [get_pins [$inst getName]/A]
                lappend pending [list [[$inst findITerm X] getNet] [expr {$level + 1}]]
            } elseif {[[$inst getMaster] getName] eq $kit_diode} {
                continue
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                lappend faults "[$inst getName] was put into the tree"
            } else {
                lappend sinks [get_pins [$inst getName]/[[$term getMTerm] getName]]
                set depth [expr {max($depth, $level)}]
            }
        }
    }
    if {$widest > $place_reset_fanout} {
        lappend faults "a net of the tree drives $widest loads"
    }

    # Report latency and slew, and fail on a changed tree
    set arrivals [lmap pin $sinks {expr {[get_property $pin arrival_max_rise] - $start_arrival}}]
    set line [format "%-5s %4d sinks, %d buffers, %d levels, fanout %d at most, %d diodes, latency %.3f to %.3f ns,\
        slew %.3f ns at the sinks and %.3f ns in the tree" $domain [llength $sinks] $buffers $depth $widest $diodes \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [worst_slew $sinks] [worst_slew $inputs]]
    puts $report $line
    puts "reset: $line"
    foreach fault $faults {
        puts $report "$domain: $fault"
        puts "reset: $domain: $fault"
    }
    if {$faults ne {}} {
        close $report
        fail "the $domain reset tree was changed after it was built"
    }
}
close $report
