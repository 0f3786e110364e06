# Synthesis
yosys -import

source flow/kit.tcl
source flow/map_cells.tcl
set level $::env(LEVEL)
source flow/settings/$level/synth.tcl

# A trial synthesis of a candidate change adds settings of its own, outside the flow's stages
if {[info exists ::env(SYNTH_TRIAL)]} {
    source $::env(SYNTH_TRIAL)
}

# Module of the level, the same for each release of it (hemera_slice_2 builds hemera_slice)
set kind [regsub {_(2(_[12])?|3)$} $level {}]

set out $::env(STAGE_DIR)
set cell_lib $kit_cell_lib(slow)

# Read cells and memories as black boxes
# Every SRAM is read, since a level's file list may hold wrappers that it does not instantiate.
read_liberty -lib $cell_lib
foreach macro $kit_srams {
    read_liberty -lib [kit_sram_lib $macro slow]
}

# Elaborate the level
set slang_args [list --top $kind --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $kind

# Map to generic gates, flattened
# Carry chains become Kogge-Stone prefix trees. ABC keeps the ripple structure that the default map gives, which made
# the multipliers' final adds and the slice's read-add-write loop miss the period by up to 1.9 ns after placement.
# A level whose settings list synth_brent_kung_sources (release 3.0) gives the adders of those source files Yosys's
# smaller Brent-Kung tree, for paths with time to spare, and keeps Kogge-Stone for the rest. A level that sets
# synth_booth maps its multipliers to radix-4 Booth trees in place of Yosys's array of partial products.
synth -top $kind -flatten {*}[synth_options] -run :fine
set slow [brent_kung_adders]
if {[llength $slow] > 0} {
    tee -q -o $out/brent_kung.txt select -list {*}$slow
    techmap {*}$slow
}
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $kind -run fine:

# Drop the parameters that the black boxes carry from elaboration
# The hardened blocks take no overrides, and the netlist reader of the layout tools refuses parameters.
foreach module $synth_blackboxes {
    set cells [tee -q -s result.string dump t:$module]
    set names {}
    foreach {- name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

# Name each flop after the register it holds
yosys rename -wire

# Map flops and logic to the kit
map_cells $cell_lib $out $synth_clock_period

# Tidy the netlist
splitnets
opt_clean -purge
design -save mapped
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf {*}$kit_min_buffer
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v.partial

# Report cells and area
set stat_libs [list -liberty $cell_lib]
foreach macro $kit_srams {
    lappend stat_libs -liberty [kit_sram_lib $macro slow]
}
tee -q -o $out/stat.txt stat {*}$stat_libs

proc stat_figures {libs args} {
    set report [tee -q -s result.string stat -json {*}$libs {*}$args]
    regexp {"num_cells":\s+(\d+)} $report -> cells
    regexp {"area":\s+([0-9.]+)} $report -> area
    return [list $cells $area]
}

lassign [stat_figures $stat_libs] cells area
lassign [stat_figures $stat_libs t:RM_IHPSG13_*] macros macro_area
lassign [stat_figures $stat_libs t:sg13g2_buf_*] buffers buffer_area
lassign [stat_figures $stat_libs t:sg13g2_*df*] flops flop_area

# Estimate the area as placed
# The floorplan gives each tie load its own tie cell, removes the buffers and swaps the flops for scan flops.
design -load mapped
hilomap -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
delete t:sg13g2_buf_*
dict for {plain scan} $kit_scan_twin {
    chtype -map $plain $scan t:$plain
}
lassign [stat_figures $stat_libs] - estimate_area

set figures [open $out/area.tcl w]
puts $figures "set synth_cells $cells"
puts $figures "set synth_cells_nobuf [expr {$cells - $buffers}]"
puts $figures "set synth_macros $macros"
puts $figures "set synth_flops $flops"
puts $figures "set synth_area $area"
puts $figures "set synth_macro_area $macro_area"
puts $figures "set synth_buffer_area $buffer_area"
puts $figures "set synth_cell_area [expr {$area - $macro_area}]"
puts $figures "set synth_estimate_cell_area [expr {$estimate_area - $macro_area}]"
close $figures
puts "synth: $cells cells, [expr {$cells - $buffers}] without buffers, $flops flops, $macros macros"
puts "synth: cell area [format %.0f [expr {$area - $macro_area}]] um2, [format %.0f [expr {$estimate_area - $macro_area}]] um2 as the floorplan will hold it"

file rename -force $out/netlist.v.partial $out/netlist.v
