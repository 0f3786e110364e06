# Die and slice outline from the synthesized area

source flow/kit.tcl
source flow/settings/hemera/outline.tcl
set out $::env(STAGE_DIR)

proc snap {value step} {
    return [format %.3f [expr {floor($value / $step + 1e-9) * $step}]]
}

proc um {value} {
    return [format %.3f $value]
}

# Read the area of both levels, from release 1.0's syntheses unless a release names its own
set slice_figures [expr {[info exists ::env(OUTLINE_SLICE_AREA)] ? $::env(OUTLINE_SLICE_AREA) \
    : "build/hemera_slice/synth/area.tcl"}]
set top_figures [expr {[info exists ::env(OUTLINE_TOP_AREA)] ? $::env(OUTLINE_TOP_AREA) : "build/hemera/synth/area.tcl"}]
namespace eval slice {
    source $::slice_figures
}
namespace eval top {
    source $::top_figures
}
set slice_area [expr {$slice::synth_estimate_cell_area + $slice::synth_macro_area}]
set top_area [expr {$top::synth_estimate_cell_area + $top::synth_macro_area}]
set flat_area [expr {$top_area + $outline_slice_count * $slice_area}]

# Size the top's core at the flat utilization
set core_area [expr {$flat_area / $outline_utilization}]
set core_height [expr {sqrt($core_area / $outline_aspect)}]

# Stack the slices over the core height
# The slice height is rounded down to whole rows, and the core height then follows from the stack.
set row $kit_row_height
set site $kit_site_width
set count $outline_slice_count
set channel $outline_slice_channel
set slice_height [snap [expr {($core_height - ($count - 1) * $channel) / $count}] $row]
set core_height [um [expr {$count * $slice_height + ($count - 1) * $channel}]]
set core_width [snap [expr {$core_area / $core_height}] $site]

# Widen the slice to its own utilization
lassign $outline_slice_margin slice_margin_x slice_margin_y
set slice_core_height [um [expr {$slice_height - 2 * $slice_margin_y}]]
set slice_core_width [expr {$slice_area / $outline_utilization / $slice_core_height}]
set slice_width [um [expr {[snap $slice_core_width $site] + $site + 2 * $slice_margin_x}]]
set slice_core_width [um [expr {$slice_width - 2 * $slice_margin_x}]]

# Place the die around the core
lassign $outline_core_margin margin_x margin_y
set die_width [um [expr {$core_width + 2 * $margin_x}]]
set die_height [um [expr {$core_height + 2 * $margin_y}]]
set core [list $margin_x $margin_y [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]]

# Stack the slices against the echo strip, slice 0 at the south
set slice_x [snap [expr {[lindex $core 2] - $outline_echo_strip - $slice_width}] $site]
set origins {}
for {set index 0} {$index < $count} {incr index} {
    lappend origins [list $slice_x [um [expr {$margin_y + $index * ($slice_height + $channel)}]]]
}

# Check the figures
set flat_utilization [expr {$flat_area / ($core_width * $core_height)}]
set slice_utilization [expr {$slice_area / ($slice_core_width * $slice_core_height)}]
set west_width [expr {$slice_x - $margin_x}]
set report [open $out/outline.rpt w]
foreach {label value} [list \
    "slice cells and SRAMs (um2)" [format %.0f $slice_area] \
    "top cells and SRAMs (um2)" [format %.0f $top_area] \
    "flat area (um2)" [format %.0f $flat_area] \
    "top core (um)" [format "%.2f x %.2f" $core_width $core_height] \
    "top die (um)" [format "%.2f x %.2f" $die_width $die_height] \
    "aspect" [format %.3f [expr {$die_width / $die_height}]] \
    "flat utilization" [format %.4f $flat_utilization] \
    "slice die (um)" [format "%.2f x %.2f" $slice_width $slice_height] \
    "slice core (um)" [format "%.2f x %.2f" $slice_core_width $slice_core_height] \
    "slice utilization" [format %.4f $slice_utilization] \
    "slice channel (um)" [format %.2f $channel] \
    "west of the slices (um)" [format %.2f $west_width]] {
    puts $report [format "%-30s %s" $label $value]
    puts [format "outline: %-30s %s" $label $value]
}
close $report

# Write the outline for both levels
set result [open $out/outline.tcl.partial w]
puts $result "set outline_top_die {0 0 $die_width $die_height}"
puts $result "set outline_top_core {$core}"
puts $result "set outline_slice_die {0 0 $slice_width $slice_height}"
puts $result "set outline_slice_core {$slice_margin_x $slice_margin_y [um [expr {$slice_width - $slice_margin_x}]] [um [expr {$slice_height - $slice_margin_y}]]}"
puts $result "set outline_slice_origins {$origins}"
puts $result "set outline_flat_area $flat_area"
close $result
file rename -force $out/outline.tcl.partial $out/outline.tcl
