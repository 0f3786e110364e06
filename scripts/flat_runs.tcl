# Parallel flat runs

lassign $argv script out_dir
set runs [lrange $argv 2 end]
set jobs [expr {[info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 4}]
set timeout [expr {[info exists ::env(FLAT_TIMEOUT)] ? $::env(FLAT_TIMEOUT) : 3600}]
if {![file isfile $script] || $runs eq {}} {
    puts "ERROR: usage: tclsh scripts/flat_runs.tcl SCRIPT OUT_DIR MODE:CORNER ..."
    exit 1
}
file mkdir $out_dir
set label [file rootname [file tail $script]]

# Start one sta process of one thread for a mode and corner
proc start {run} {
    lassign [split $run :] mode corner
    set dir $::out_dir/${mode}_$corner
    file delete -force $dir
    file mkdir $dir
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_OUT) $dir
    set channel [open "|sta -no_init -no_splash -threads 1 -exit $::script 2>@1" r]
    set ::log($run) [open $dir/run.log w]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list finish $run $channel]
    set ::started($run) [clock seconds]
    set ::timer($run) [after [expr {$::timeout * 1000}] [list expire $run $channel]]
    puts "$::label: $mode $corner started, log in $dir/run.log"
}

# Stop a run that takes too long, which then counts as failed
proc expire {run channel} {
    set ::expired($run) 1
    puts "$::label: [string map {: { }} $run] stopped after $::timeout s"
    exec kill {*}[pid $channel]
}

# Copy a run's output to its log, and count the run once it has ended
proc finish {run channel} {
    puts -nonewline $::log($run) [read $channel]
    if {![eof $channel]} {
        return
    }
    close $::log($run)
    after cancel $::timer($run)
    fconfigure $channel -blocking 1
    set ::status($run) [expr {[catch {close $channel}] || [info exists ::expired($run)] ? "failed" : "passed"}]
    puts "$::label: [string map {: { }} $run] $::status($run) after [expr {[clock seconds] - $::started($run)}] s"
    if {$::waiting ne {}} {
        start [lindex $::waiting 0]
        set ::waiting [lrange $::waiting 1 end]
    }
    set ::done [array size ::status]
}

# Run at most the allowed number at a time
set waiting [lrange $runs $jobs end]
foreach run [lrange $runs 0 [expr {$jobs - 1}]] {
    start $run
}
set done 0
while {$done < [llength $runs]} {
    vwait done
}

# Join the tables of every run
set tables {}
set failures {}
foreach run $runs {
    set dir $out_dir/[string map {: _} $run]
    set files [lsort [glob -nocomplain -directory $dir table_*.txt]]
    foreach file $files {
        set channel [open $file]
        set lines [split [string trimright [read $channel] "\n"] "\n"]
        close $channel
        set name [file rootname [file tail $file]]
        if {![dict exists $tables $name]} {
            dict set tables $name [list [lindex $lines 0]]
        }
        dict lappend tables $name {*}[lrange $lines 1 end]
    }
    set channel [open $dir/run.log]
    set error [lindex [regexp -line -inline {^ERROR: .*$} [read $channel]] 0]
    close $channel
    if {$status($run) ne "passed"} {
        if {[info exists expired($run)]} {
            set error "timed out after $timeout s"
        } elseif {$error eq {}} {
            set error "with no ERROR line"
        }
        lappend failures "$run failed, $error (see $dir/run.log)"
    } elseif {$files eq {}} {
        lappend failures "$run left no table (see $dir/run.log)"
    }
}
set verdict [expr {$failures eq {} ? "PASS" : "FAIL"}]
set summary [open $out_dir/summary.txt w]
puts $summary "$label: $verdict"
foreach failure $failures {
    puts $summary "  $failure"
}
dict for {name lines} $tables {
    puts $summary ""
    puts $summary [join $lines "\n"]
}
close $summary

set channel [open $out_dir/summary.txt]
puts -nonewline [read $channel]
close $channel
exit [expr {$failures eq {} ? 0 : 1}]
