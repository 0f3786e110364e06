# Abstract and timing view of the slice

source flow/common.tcl
set corner $::env(CORNER)
set source_stage $::env(SOURCE_STAGE)
read_stage $source_stage
read_timing_views $corner
set routed [expr {$source_stage in {final eco}}]
if {$routed} {
    set ::clock_tree_built 1
}
read_constraints

# Write the abstract with the fast session
if {$corner eq [lindex $kit_corners end]} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$kind.lef.partial
    file rename -force $stage_dir/$kind.lef.partial $stage_dir/$kind.lef
}

# Annotate the wires, extracted once routed
if {$routed} {
    # Read the extraction back from its SPEF, since extract_parasitics alone leaves the timer without wires
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
    write_spef $stage_dir/${kind}_$corner.spef
    read_spef -corner $corner $stage_dir/${kind}_$corner.spef
    file delete $stage_dir/${kind}_$corner.spef
} else {
    estimate_parasitics -placement
}

# Write the timing view of this corner
# Every port is driven ideally here, because a driving cell from the constraints would be counted into each arc
# and the top would see its hold paths better than they are.
set_drive 0 [all_inputs]
write_timing_model -library_name ${kind}_$corner -cell_name $kind $stage_dir/${kind}_$corner.lib
