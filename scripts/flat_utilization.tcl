# Flat utilization

# Inputs and bounds
set slice_database [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/hemera_slice/final/final.odb"}]
set top_database [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/hemera/final/final.odb"}]
set bound_low [expr {[info exists ::env(UTIL_MIN_PCT)] ? $::env(UTIL_MIN_PCT) : ""}]
set bound_high [expr {[info exists ::env(UTIL_MAX_PCT)] ? $::env(UTIL_MAX_PCT) : ""}]
set starting_percent 52.0
set slice_master hemera_slice

proc fail {message} {
    puts "flat_utilization: FAIL $message"
    exit 1
}

# Sum cell and macro areas of one database, and take its core
# Fill and decap cells are empty rows, so they are left out and reported.
proc area_figures {label file} {
    if {![file readable $file]} {
        fail "cannot read the $label database $file"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $file} message]} {
        fail "cannot read the $label database $file: $message"
    }
    set block [[$database getChip] getBlock]
    set micron [$block getDbUnitsPerMicron]
    set figures [dict create cells 0 cell_area 0.0 srams 0 sram_area 0.0 spacer_area 0.0 slices 0 others {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[$master getName] eq $::slice_master} {
            dict incr figures slices
        } elseif {[$master isBlock]} {
            if {![string match RM_IHPSG13_* [$master getName]]} {
                dict lappend figures others [$inst getName]
            }
            dict incr figures srams
            dict set figures sram_area [expr {[dict get $figures sram_area] + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            dict set figures spacer_area [expr {[dict get $figures spacer_area] + $area}]
        } else {
            dict incr figures cells
            dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
        }
    }
    set core [$block getCoreArea]
    dict set figures core_width [expr {double([$core xMax] - [$core xMin]) / $micron}]
    dict set figures core_height [expr {double([$core yMax] - [$core yMin]) / $micron}]
    dict set figures core_area [expr {[dict get $figures core_width] * [dict get $figures core_height]}]
    if {[dict get $figures cells] == 0 || [dict get $figures core_area] <= 0.0} {
        fail "the $label database $file holds no standard cells or no core"
    }
    if {[dict get $figures others] ne {}} {
        fail "the $label database $file holds blocks that are neither SRAMs nor slices: [dict get $figures others]"
    }
    puts [format "flat_utilization: %s from %s, %.0f um2 of fill and decap left out" $label $file \
        [dict get $figures spacer_area]]
    return $figures
}

# Read both levels
set slice [area_figures slice $slice_database]
set top [area_figures top $top_database]
set copies [dict get $top slices]
if {$copies == 0} {
    fail "the top database $top_database holds no $slice_master"
}

# Print the areas of every instance
proc row {label count cells cell_area srams sram_area} {
    puts [format "%-22s %5s %8d %13.0f %6d %13.0f %13.0f" $label $count $cells $cell_area $srams $sram_area \
        [expr {$cell_area + $sram_area}]]
}
puts ""
puts [format "%-22s %5s %8s %13s %6s %13s %13s" instance count cells "cells um2" srams "SRAMs um2" "total um2"]
row "hemera (own)" 1 [dict get $top cells] [dict get $top cell_area] [dict get $top srams] [dict get $top sram_area]
row $slice_master $copies [dict get $slice cells] [dict get $slice cell_area] [dict get $slice srams] \
    [dict get $slice sram_area]
set cells [expr {[dict get $top cells] + $copies * [dict get $slice cells]}]
set cell_area [expr {[dict get $top cell_area] + $copies * [dict get $slice cell_area]}]
set srams [expr {[dict get $top srams] + $copies * [dict get $slice srams]}]
set sram_area [expr {[dict get $top sram_area] + $copies * [dict get $slice sram_area]}]
row flat [expr {1 + $copies}] $cells $cell_area $srams $sram_area
puts ""

# Compare the flat figure with the starting utilization
set core_area [dict get $top core_area]
set flat [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
set slice_own [expr {100.0 * ([dict get $slice cell_area] + [dict get $slice sram_area]) / [dict get $slice core_area]}]
puts [format "flat_utilization: top core %.2f x %.2f um, %.0f um2" [dict get $top core_width] \
    [dict get $top core_height] $core_area]
puts [format "flat_utilization: slice on its own core %.2f%%" $slice_own]
puts [format "flat_utilization: flat %.2f%%, %+.2f points from the specification's starting %.0f%%" $flat \
    [expr {$flat - $starting_percent}] $starting_percent]
puts "flat_utilization: the starting figure counts the synthesized netlists, this one every cell of the databases read"

# Judge the bounds that were given
set faults 0
if {$bound_low ne ""} {
    if {$flat < $bound_low} {
        puts [format "flat_utilization: %.2f%% is below the bound of %s%%" $flat $bound_low]
        incr faults
    }
}
if {$bound_high ne ""} {
    if {$flat > $bound_high} {
        puts [format "flat_utilization: %.2f%% is above the bound of %s%%" $flat $bound_high]
        incr faults
    }
}
if {$faults > 0} {
    fail "flat utilization outside its bounds"
}
if {$bound_low eq "" && $bound_high eq ""} {
    puts "flat_utilization: REPORT only, no bound given (UTIL_MIN_PCT, UTIL_MAX_PCT)"
} else {
    puts "flat_utilization: PASS, within the bounds given"
}
