# Timing of a routed database on its own extraction, in a session of its own
#
# Extraction rewrites the wires that it reads, so it runs in a further session of its own. Sign-off scales the
# nominal extraction by 1.12 at the slow corner and 0.88 at the fast one, and so does this session. Writes
# STAGE_DIR/timing_NAME.rpt (worst and total slack for each corner), timing_NAME_setup.rpt and electrical_NAME.rpt.
# Release 1.1's ECO stage keeps its own copy of these steps, unchanged since its release.

source flow/common.tcl
set db $::env(TIME_DB)
set name $::env(TIME_NAME)
read_db $db
read_timing_views
set ::clock_tree_built 1
read_constraints

set ::env(EXTRACT_DB) $db
set ::env(EXTRACT_SPEF) $stage_dir/$name.spef
if {[catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/extract.tcl \
        >$stage_dir/extract_$name.log 2>@1} message]} {
    fail "extraction of $db failed, see $stage_dir/extract_$name.log: $message"
}
array set spef_scale {slow 1.12 fast 0.88}
foreach corner $kit_corners {
    exec python3 flow/scale_spef.py $stage_dir/$name.spef $stage_dir/${name}_$corner.spef \
        $spef_scale($corner) >@stdout 2>@1
    read_spef -corner $corner $stage_dir/${name}_$corner.spef
    file delete $stage_dir/${name}_$corner.spef
}
file delete $stage_dir/$name.spef
report_timing_summary $stage_dir/timing_$name.rpt
sta::redirect_string_begin
with_test_ports_free {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100000}
set report [sta::redirect_string_end]
set file [open $stage_dir/electrical_$name.rpt w]
puts $file $report
close $file
puts "eco_time: $name, [regexp -all -line {VIOLATED} $report] pins over a slew, capacitance or fanout limit"
