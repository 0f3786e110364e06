# Flat timing across both levels

source scripts/flat_design.tcl
set min_slack [setting FLAT_MIN_SLACK 0.0]
set report_file $out_dir/paths.rpt
set misses {}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc figure {value} {
    if {$value eq {}} {
        return "-"
    }
    return [format %.3f $value]
}

# Time the whole design
puts "flat timing: timing the whole design"
foreach check {setup hold} path_delay {max min} {
    set design_worst($check) [ns [sta::worst_slack_cmd $path_delay]]
    set design_total($check) [ns [sta::total_negative_slack_cmd $path_delay]]
    if {abs($design_worst($check)) > 1e6} {
        fail "no $check check in the flat design"
    }
    puts [format "flat timing: design %-5s worst slack %8.3f ns, total negative slack %10.3f ns" \
        $check $design_worst($check) $design_total($check)]
    if {$design_worst($check) < $min_slack} {
        lappend misses "design $check [figure $design_worst($check)] ns"
    }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $report_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    >> $report_file

# Time the paths across the slice boundary
# The broadcast runs from the top's copy registers into each slice. The echo stream runs from each slice's output
# registers to the top's echo collection, and echo_ready from the top back into the slice.
set interfaces {
    broadcast {bcast_valid bcast_bin[*] bcast_data[*] bcast_end}
    echo {echo_valid echo_data[*] echo_ready}
}
dict for {interface ports} $interfaces {
    set pins {}
    foreach instance $slice_instances {
        foreach port $ports {
            set found [get_pins -quiet $instance/$port]
            if {$found eq {}} {
                fail "no pin $instance/$port"
            }
            lappend pins {*}$found
        }
    }
    foreach check {setup hold} path_delay {max min} {
        set ends [find_timing_paths -through $pins -path_delay $path_delay -group_path_count 1000000 \
            -endpoint_path_count 1]
        if {$ends eq {}} {
            fail "no $check path through the $interface pins"
        }
        set worst {}
        set total 0.0
        set endpoints {}
        foreach end $ends {
            set slack [ns [$end slack]]
            set endpoint [get_full_name [get_property $end endpoint]]
            if {[dict exists $endpoints $endpoint] && [dict get $endpoints $endpoint] <= $slack} {
                continue
            }
            dict set endpoints $endpoint $slack
            if {$worst eq {} || $slack < $worst} {
                set worst $slack
                set worst_path "[get_full_name [get_property $end startpoint]] to $endpoint"
            }
        }
        dict for {endpoint slack} $endpoints {
            set total [expr {$total + min($slack, 0.0)}]
        }
        set boundary_worst($interface,$check) $worst
        set boundary_total($interface,$check) $total
        puts [format "flat timing: %-9s %-5s worst slack %8.3f ns, total negative slack %10.3f ns, %d endpoints" \
            $interface $check $worst $total [dict size $endpoints]]
        puts "flat timing: $interface $check worst path from $worst_path"
        if {$worst < $min_slack} {
            lappend misses "$interface $check [figure $worst] ns"
        }
        report_checks -through $pins -path_delay $path_delay -format full_clock_expanded \
            -fields {slew cap fanout} >> $report_file
    }
}

# Write the run's rows of the summary table
set table [open $out_dir/table_timing.txt w]
puts $table [format "%-5s %-6s %-5s | %9s %10s | %9s %10s | %9s %10s | %s" mode corner check \
    "WNS (ns)" "TNS (ns)" "bcast WNS" "bcast TNS" "echo WNS" "echo TNS" verdict]
foreach check {setup hold} {
    set row_misses [lsearch -all -inline -glob $misses "* $check *"]
    puts $table [format "%-5s %-6s %-5s | %9s %10s | %9s %10s | %9s %10s | %s" $mode $corner $check \
        [figure $design_worst($check)] [figure $design_total($check)] \
        [figure $boundary_worst(broadcast,$check)] [figure $boundary_total(broadcast,$check)] \
        [figure $boundary_worst(echo,$check)] [figure $boundary_total(echo,$check)] \
        [expr {$row_misses eq {} ? "met" : "missed"}]]
}
close $table
puts "flat timing: paths in $report_file"

if {$misses ne {}} {
    fail "$mode $corner: slack below $min_slack ns in [join $misses {, }]"
}
puts "flat timing: $mode $corner met"
