# Power grid

source flow/common.tcl
read_stage floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid over the rows
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach {layer width spacing pitch offset} $pdn_core_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
        {*}$pdn_strap_extent
}
if {[info exists pdn_ring]} {
    lassign $pdn_ring layers width spacing offset
    add_pdn_ring -grid core -layers $layers -widths $width -spacings $spacing -core_offsets $offset
}
foreach {lower upper} $pdn_core_connects {
    add_pdn_connect -grid core -layers [list $lower $upper]
}

# Cross the SRAM supply pins with Metal5
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 only, so the core grid alone never reaches them.
lassign $pdn_sram_straps layer width spacing pitch offset
define_pdn_grid -name sram -macro -cells $synth_macros -grid_over_boundary
add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers [list Metal4 $layer]
add_pdn_connect -grid sram -layers [list $layer TopMetal1]

# Join the slices' TopMetal1 straps from the TopMetal2 straps above them
if {$synth_blackboxes ne {}} {
    define_pdn_grid -name block -macro -cells $synth_blackboxes -grid_over_boundary
    add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
}

pdngen

# Check every supply pin and net
check_supplies -floorplanning

write_stage pdn
