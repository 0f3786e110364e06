# Metal-only ECO on spare cells
#
# Every cell, fill cell and placement of the start stays; only wires and vias change. The mapping's connections are
# made and the nets whose pin list changes are routed again on Metal2 to Metal4 in a scratch session with every other
# wire held (flow/spare_route.py), and the start DEF gets those nets' entries (flow/spare_splice.py). A changed net
# that reached up through Via4 keeps its wires from Metal4 up as they were, now without a pin. The database is read
# from that DEF.
#
# Inputs (environment): LEVEL, STAGE_DIR, ECO_START (folder of the start's final.odb, final.def and final.v),
# ECO_START_LEVEL (the start's level, for its timing), ECO_MAPPING, ECO_NETS (the mapping step's list).

source flow/common.tcl
set start $::env(ECO_START)
set mapping $::env(ECO_MAPPING)
set nets_file $::env(ECO_NETS)
set threads [ord::thread_count]

# Run a step in a session of its own, with its log in the stage folder
proc run_session {log args} {
    if {[catch {exec {*}$args >$::stage_dir/$log 2>@1} message]} {
        fail "$log: failed: $message"
    }
    puts "eco: $::stage_dir/$log written"
}
proc time_db {db name level} {
    set ::env(TIME_DB) $db
    set ::env(TIME_NAME) $name
    run_session time_$name.log env LEVEL=$level openroad -no_init -no_splash -threads $::threads -exit \
        flow/eco_time.tcl
    set report [open $::stage_dir/timing_$name.rpt]
    puts -nonewline [read $report]
    close $report
}
time_db $start/final.odb before $::env(ECO_START_LEVEL)

# Route the changed nets in the scratch session, then patch the start DEF
set ::env(ECO_START_DEF) $start/final.def
set ::env(ECO_SCRATCH_DEF) $stage_dir/scratch.def
set ::env(ECO_UPPER) $stage_dir/upper.txt
run_session scratch.log openroad -python -no_init -no_splash -threads $threads -exit flow/spare_route.py
run_session splice.log python3 flow/spare_splice.py $start/final.def $stage_dir/scratch.def $stage_dir/patched.def \
    $nets_file $stage_dir/upper.txt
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
set source [open $nets_file]
set changed [split [string trim [read $source]] "\n"]
close $source
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "$name is missing from $stage_dir/patched.def"
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 0 && [$net getWire] eq "NULL"} {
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

# The written DEF equals the start's outside the changed nets, and the netlist differs from the start only in the
# mapping's pins
run_session compare.log python3 flow/spare_splice.py compare $start/final.def $stage_dir/eco.def $nets_file
file delete $stage_dir/patched.def
run_session pins.log python3 flow/spare_pins.py $start/final.v $stage_dir/eco.v $mapping

time_db $stage_dir/eco.odb after $level
