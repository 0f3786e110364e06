# Floorplan

source flow/common.tcl

# Read the outline, release 1.0's unless the level's settings name their own
if {![info exists floorplan_outline]} {
    set floorplan_outline build/outline/outline.tcl
}
source $floorplan_outline

# Read the netlist
read_abstracts
read_timing_views slow
read_verilog build/$level/synth/netlist.v
link_design $kind
set_dont_use $kit_dont_use

# Give each tie load its own tie cell, before the buffers go
foreach tie [list $kit_tie_low $kit_tie_high] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5.0 $library/$cell/$pin
}

# Remove the synthesis buffers
# Repair after global placement puts back only the buffers that the placed loads need.
remove_buffers

# Swap every flop for its scan twin
# This must come before the power grid exists, because scan_replace stops on a database with one.
scan_replace

# Initialize die, rows and tracks
if {$kind eq "hemera"} {
    set die $outline_top_die
    set core $outline_top_core
} else {
    set die $outline_slice_die
    set core $outline_slice_core
}
initialize_floorplan -die_area $die -core_area $core -site $kit_site
foreach {layer x_offset x_pitch y_offset y_pitch} $kit_tracks {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Place macros and pins for this level
source flow/arrange_$kind.tcl

# Cut the rows under the macros and their halos
# The kit has no tap or end cap cells, so this is all that the tap cell step does here.
cut_rows -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo

# Check the macros
check_macros

# Record the area that the outline was sized for
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area
puts [format "floorplan: %d instances, cell area %.0f um2, macro area %.0f um2" \
    [llength [$block getInsts]] $cell_area $macro_area]

write_stage floorplan
