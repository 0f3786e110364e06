# Abstract and timing view of the slice

source flow/common.tcl
set corner $::env(CORNER)
read_stage place
read_timing_views $corner
read_constraints

# Write the abstract with the fast session
if {$corner eq [lindex $kit_corners end]} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef.partial
    file rename -force $stage_dir/$level.lef.partial $stage_dir/$level.lef
}

# Write the timing view of this corner
# Every port is driven ideally here, because a driving cell from the constraints would be counted into each arc
# and the top would see its hold paths better than they are.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib
