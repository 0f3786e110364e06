# Metal-only ECO of release 1.2 on release 1.1's top database
#
# Every cell, fill cell and placement of release 1.1 stays; only wires and vias change:
# - the tie inputs of the REVISION multiplexers move to the tie level that the patched RTL's byte gives each bit, and
#   the two tie nets are routed again on Metal2 to Metal4 with every other wire held (flow/metal_route.py);
# - net6382 gets a Metal4 jumper beside the gates that the strict antenna deck found over its ratio
#   (flow/metal_splice.py).
# The database is read from release 1.1's DEF with those nets' entries replaced, and every other DEF line kept.
#
# Inputs (environment): LEVEL, STAGE_DIR, ECO_START (release 1.1's ECO folder), ECO_SOURCES (patched RTL),
# ECO_REFERENCE (its synthesis).

source flow/common.tcl
set start $::env(ECO_START)
set patched $::env(ECO_SOURCES)
set reference $::env(ECO_REFERENCE)
set threads [ord::thread_count]
set rerouted {revision_high revision_low}

# Read the revision byte from the patched RTL
set source [open $patched/rtl/top/hemera_top_registers.sv]
set text [read $source]
close $source
if {![regexp {localparam logic \[7:0\] REVISION = 8'h([0-9A-Fa-f]{2});} $text -> digits]} {
    fail "no REVISION byte in $patched/rtl/top/hemera_top_registers.sv"
}
scan $digits %x revision
puts [format "eco: REVISION reads 0x%02X" $revision]

# The patched synthesis keeps both tie cells and the data registers that the multiplexers feed
set source [open $reference]
set text [read $source]
close $source
foreach name {u_registers.u_revision_tie.u_high u_registers.u_revision_tie.u_low} {
    if {[string first "\\$name" $text] < 0} {
        fail "$reference has no instance $name"
    }
}

# Run a step in a session of its own, with its log in the stage folder
proc run_session {log args} {
    if {[catch {exec {*}$args >$::stage_dir/$log 2>@1} message]} {
        fail "$log: failed: $message"
    }
    puts "eco: $::stage_dir/$log written"
}
proc time_db {db name} {
    set ::env(TIME_DB) $db
    set ::env(TIME_NAME) $name
    run_session time_$name.log openroad -no_init -no_splash -threads $::threads -exit flow/eco_time.tcl
    set report [open $::stage_dir/timing_$name.rpt]
    puts -nonewline [read $report]
    close $report
}
time_db $start/eco.odb before

# Route the tie nets in the scratch session, then patch release 1.1's DEF
set ::env(ECO_START_DEF) $start/eco.def
set ::env(ECO_REVISION) $revision
set ::env(ECO_SCRATCH_DEF) $stage_dir/scratch.def
run_session scratch.log openroad -python -no_init -no_splash -threads $threads -exit flow/metal_route.py
run_session splice.log python3 flow/metal_splice.py $start/eco.def $stage_dir/scratch.def $stage_dir/patched.def \
    {*}$rerouted
file delete $stage_dir/scratch.def

# Read the patched DEF into a database of its own
read_abstracts
read_def $stage_dir/patched.def
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    fail "$unplaced cells unplaced in $stage_dir/patched.def"
}
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        fail "$name is not routed in $stage_dir/patched.def"
    }
}

# Antenna check of every routed net
check_antennas -report_file $stage_dir/antenna.rpt
set report [open $stage_dir/antenna.rpt]
set antenna_lines [regexp -all -line {VIOLATED} [read $report]]
close $report
puts "eco: $antenna_lines antenna violations"
if {$antenna_lines > 0} {
    fail "check_antennas finds violations, see $stage_dir/antenna.rpt"
}

# Write the database, the netlist and the DEF
write_verilog $stage_dir/eco.v
write_def $stage_dir/eco.def
write_stage eco

# The DEF read back writes the patched DEF unchanged, and the netlist differs from release 1.1's only in pins moved
if {[catch {exec cmp $stage_dir/patched.def $stage_dir/eco.def} message]} {
    fail "the database does not write back the patched DEF: $message"
}
file delete $stage_dir/patched.def
set changes [exec python3 flow/netlist_pins.py $start/eco.v $stage_dir/eco.v 2>@1]
puts "eco: netlist against release 1.1:\n$changes"
set log [open $stage_dir/scratch.log]
set moved [regexp -all -line {^metal_route: \S+ moved from} [read $log]]
close $log
set differences [regexp -all -line {^(?!netlist_pins: ).+$} $changes]
if {$moved == 0 || $differences != $moved || [regexp -all -line {^\S+/A1: revision_(high|low) -> revision_(high|low)$} \
        $changes] != $moved} {
    fail "expected the $moved tie pins that moved, and nothing else, to change in the netlist"
}

time_db $stage_dir/eco.odb after
