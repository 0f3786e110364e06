# Fill and final views

source flow/common.tcl
read_stage $::env(SOURCE_STAGE)
set block [ord::get_db_block]

# Fill the rows
# Plain fill cells only, because the kit's decap cells break M1.b next to some cells.
filler_placement $kit_fillers
global_connect
check_placement -verbose

# Check the supplies and the routing once more
check_supplies
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
puts "final: $antenna_nets nets with antenna violations"

# Count the cells
set cells 0
set fillers 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getName] in $kit_fillers} {
        incr fillers
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "final: %d cells of %.0f um2, %d fill cells" $cells $cell_area $fillers]

# Write the database, the netlist and the DEF that the GDS is streamed from
write_verilog $stage_dir/final.v
write_def $stage_dir/final.def
write_stage final
